// Scan patterns of a STIL file on the routed netlist of mfi_top, from the
// vectors that scripts/stil_read.py writes
`timescale 1ns/1ps

module scan_patterns_tb;

  `include "ports.svh"
  `include "cells.svh"
`ifdef NET_FORCE
  `include "net_force.svh"
`endif
`ifdef NET_FORCE_LIST
  `include "net_force_list.svh"
`endif

  localparam int TABLES = 8;
  localparam int REPORT_LIMIT = 20;

  // Zero-delay simulation leaves the order of events within one time step
  // to the simulator, and a flop behind more clock buffers than its
  // neighbour would take the neighbour's new value. Every flop's data and
  // every clock gate's latch input are therefore held at their settled
  // values from just before a clock edge until the tree has settled after
  // it, which is what the static timing guarantees on silicon.
  localparam real FREEZE_LEAD = 0.1;
  localparam real FREEZE_HOLD = 0.5;

  int period [TABLES];
  int drive_at [TABLES];
  int strobe_at [TABLES];
  int rise_at [TABLES];
  int fall_at [TABLES];

  int file;
  int record_file;
  string word;
  string inputs;
  string outputs;
  string bits;
  int table_index;
  int pattern = -2;
  int cycles = 0;
  int patterns_done = 0;
  int compared = 0;
  int mismatches = 0;
  int reported = 0;
  int after_load = 0;
  bit recording = 0;
  // +no_freeze shows the race that the freeze avoids
  bit freeze = 1;

  task automatic miss(input string what, input int index, input byte expected, input logic actual);
    mismatches++;
    if (reported < REPORT_LIMIT) begin
      $display("MISMATCH pattern %0d cycle %0d %s %0d expected %c got %b",
               pattern, cycles, what, index, expected, actual);
      reported++;
    end
  endtask

  function automatic logic expected_bit(input byte character);
    return character == "H" || character == "1";
  endfunction

  task automatic check_outputs;
    for (int index = 0; index < OUTPUTS; index++) begin
      byte character = outputs[index];
      if (character == "X") continue;
      if (character != "L" && character != "H") begin
        $display("FAIL output character %c", character);
        $finish;
      end
      compared++;
      if (sense[index] !== expected_bit(character)) miss("output", index, character, sense[index]);
    end
  endtask

  task automatic check_flops;
    observe_flops();
    for (int index = 0; index < FLOPS; index++) begin
      byte character = bits[index];
      if (character == "X") continue;
      compared++;
      if (observed[index] !== expected_bit(character)) miss("flop", index, character, observed[index]);
    end
  endtask

  // One tester cycle: inputs, strobe, then the clock pulse. A load cycle
  // forces every flop's data to its load bit for the pulse; an observe
  // cycle ends at its strobe with every flop compared.
  typedef enum {NORMAL, LOAD, OBSERVE} cycle_kind;

  task automatic apply(input cycle_kind kind);
    bit pulse = 0;
    bit pulse_held;
    int table_number = table_index;
    if (inputs.len() != INPUTS || outputs.len() != OUTPUTS) begin
      $display("FAIL cycle %0d: %0d input and %0d output characters for %0d and %0d signals",
               cycles, inputs.len(), outputs.len(), INPUTS, OUTPUTS);
      $finish;
    end
    if (kind != NORMAL && bits.len() != FLOPS) begin
      $display("FAIL cycle %0d: %0d flop characters for %0d flops", cycles, bits.len(), FLOPS);
      $finish;
    end
    cycles++;

    #(drive_at[table_number] / 1000.0);
    for (int index = 0; index < INPUTS; index++) begin
      case (inputs[index])
        "0", "P": drive[index] = 1'b0;
        "1": drive[index] = 1'b1;
        default: begin
          $display("FAIL input character %c", inputs[index]);
          $finish;
        end
      endcase
      if (inputs[index] == "P") pulse = 1;
    end
    pulse_held = pulse;

    #((strobe_at[table_number] - drive_at[table_number]) / 1000.0);
    if (recording && kind == NORMAL && after_load) begin
      $fwrite(record_file, "strobe %0d %b\n", pattern, sense);
    end else if (kind != LOAD) begin
      check_outputs();
    end
    if (kind == OBSERVE) begin
      if (recording) begin
        observe_flops();
        $fwrite(record_file, "unload %0d %b\n", pattern, observed);
      end else begin
        check_flops();
      end
      #((period[table_number] - strobe_at[table_number]) / 1000.0);
      return;
    end

    #((rise_at[table_number] - strobe_at[table_number]) / 1000.0 - FREEZE_LEAD);
    if (kind != LOAD && !freeze) pulse_held = 0;
    if (pulse_held) begin
      if (kind == LOAD) begin
        for (int index = 0; index < FLOPS; index++) begin
          flop_data[index] = bits[index] == "1";
        end
      end else begin
        sample_flops();
      end
      force_flops();
      force_gates();
    end
    #(FREEZE_LEAD);
    for (int index = 0; index < INPUTS; index++) begin
      if (inputs[index] == "P") drive[index] = 1'b1;
    end
    #(FREEZE_HOLD);
    if (pulse_held) begin
      release_flops();
      release_gates();
    end
    #((fall_at[table_number] - rise_at[table_number]) / 1000.0 - FREEZE_HOLD);
    for (int index = 0; index < INPUTS; index++) begin
      if (inputs[index] == "P") drive[index] = 1'b0;
    end
    #((period[table_number] - fall_at[table_number]) / 1000.0);
  endtask

  function automatic int read_int;
    int value;
    if ($fscanf(file, "%d", value) != 1) begin
      $display("FAIL vector file: number expected after %s", word);
      $finish;
    end
    return value;
  endfunction

  function automatic string read_word;
    string value;
    if ($fscanf(file, "%s", value) != 1) begin
      $display("FAIL vector file: field expected after %s", word);
      $finish;
    end
    return value;
  endfunction

  string vectors;
  string record_path;

`ifdef NET_FORCE_LIST
  int plant = -1;
  int plant_start = 0;

  task automatic end_plant;
    if (plant >= 0) begin
      release_net(plant);
      $display("PLANT %0d mismatches %0d", plant, mismatches - plant_start);
    end
  endtask
`endif

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors=FILE");
      $finish;
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", vectors);
      $finish;
    end
    if ($value$plusargs("record=%s", record_path)) begin
      recording = 1;
      record_file = $fopen(record_path, "w");
    end
    if ($test$plusargs("unknown_macros")) unknown_macros();
    if ($test$plusargs("no_freeze")) freeze = 0;
    drive = '0;

    forever begin
      if ($fscanf(file, "%s", word) != 1) begin
        $display("FAIL vector file %s ends without done", vectors);
        $finish;
      end
      // Icarus has no case on strings
      if (word == "tables") begin
        void'(read_int());
      end else if (word == "table") begin
        table_index = read_int();
        if (table_index < 0 || table_index >= TABLES) begin
          $display("FAIL table %0d", table_index);
          $finish;
        end
        period[table_index] = read_int();
        drive_at[table_index] = read_int();
        strobe_at[table_index] = read_int();
        rise_at[table_index] = read_int();
        fall_at[table_index] = read_int();
      end else if (word == "sizes") begin
        if (read_int() != INPUTS || read_int() != OUTPUTS || read_int() != FLOPS) begin
          $display("FAIL vector file sizes differ from the compiled bench");
          $finish;
        end
`ifdef NET_FORCE_LIST
      // A list of net forces, each applied for the records that follow it
      end else if (word == "plant") begin
        end_plant();
        plant = read_int();
        plant_start = mismatches;
        force_net(plant);
`endif
      end else if (word == "pattern") begin
        pattern = read_int();
        after_load = 0;
        patterns_done++;
      end else if (word == "cycle" || word == "load" || word == "observe") begin
        table_index = read_int();
        inputs = read_word();
        outputs = read_word();
        if (word == "cycle") begin
          apply(NORMAL);
        end else if (word == "load") begin
          bits = read_word();
          apply(LOAD);
          after_load = 1;
        end else begin
          bits = read_word();
          apply(OBSERVE);
          after_load = 0;
        end
      end else if (word == "done") begin
`ifdef NET_FORCE_LIST
        end_plant();
`endif
        if (recording) $fclose(record_file);
        $display("RESULT vectors %s patterns %0d cycles %0d compared %0d mismatches %0d",
                 vectors, patterns_done, cycles, compared, mismatches);
        $finish;
      end else begin
        $display("FAIL vector file: %s not understood", word);
        $finish;
      end
    end
  end

endmodule
