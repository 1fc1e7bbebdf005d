# Changes to the frozen partition database, applied in order by the ECO stage
