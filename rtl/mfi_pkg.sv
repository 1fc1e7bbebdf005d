// Shared sizes and schedule of the integrator
package mfi_pkg;

  // Lanes per partition
  localparam int LANES = 2;

  // Partition schedule
  localparam int CELLS = 8;
  localparam int HYPS = 256;
  localparam int ITEMS = CELLS * HYPS;
  localparam int GROUPS = (ITEMS + LANES - 1) / LANES;

  // Cycles from the last group's last bank address to the last peak update,
  // owned by the partition's pipeline
  localparam int PART_LATENCY = 7;

  // First cycle, counted from hyp_first at the partition pins, in which
  // every peak is final
  localparam int PEAK_READY = 2 + 4 * GROUPS + PART_LATENCY;

  // Reset release stages on each level; the top adds a registered copy
  // for the partitions, so its own logic waits as long
  localparam int RESET_STAGES = 2;

endpackage
