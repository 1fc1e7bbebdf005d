# Changes to the frozen top database, applied in order by the ECO stage
