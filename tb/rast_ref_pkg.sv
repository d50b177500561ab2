// Reference arithmetic of the slice map, bit-exact, for the testbench
`timescale 1ns/1ps

package rast_ref_pkg;

  localparam int COLUMNS = 32;
  localparam int ROWS = 256;
  localparam int CELLS = COLUMNS * ROWS;
  localparam int BEATS = 512;

  // Run fields
  function automatic logic [7:0] run_column(logic [47:0] run);
    return run[47:40];
  endfunction

  function automatic logic [11:0] run_start(logic [47:0] run);
    return run[39:28];
  endfunction

  function automatic logic [11:0] run_end(logic [47:0] run);
    return run[27:16];
  endfunction

  function automatic logic [15:0] run_energy(logic [47:0] run);
    return run[15:0];
  endfunction

  function automatic logic [47:0] make_run(logic [7:0] column, logic [11:0] first, logic [11:0] last,
                                           logic [15:0] energy);
    return {column, first, last, energy};
  endfunction

  // Drop rule of the decoder
  function automatic bit run_dropped(logic [47:0] run, bit dep_en, logic [2:0] slice);
    if (run_end(run) < run_start(run))
      return 1'b1;
    if (run_column(run)[7:5] != slice)
      return 1'b1;
    if (!dep_en)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int first_group(logic [47:0] run);
    return int'(run_start(run) >> 8);
  endfunction

  function automatic int last_group(logic [47:0] run);
    return int'(run_end(run) >> 8);
  endfunction

  // Decoder cycles of a run: one per group, one for a dropped run
  function automatic int decode_cycles(logic [47:0] run, bit dropped);
    if (dropped)
      return 1;
    return last_group(run) - first_group(run) + 1;
  endfunction

  // Seed table, rounded half up
  function automatic logic [10:0] seed_value(logic [7:0] index);
    longint unsigned den;
    den = 64'd4104 + 64'd16 * index;
    return 11'((64'd16777216 + den) / (2 * den));
  endfunction

  // Weight per sixteenth of a row, in units of 2^-17 energy
  function automatic logic [33:0] run_weight(logic [11:0] first, logic [11:0] last, logic [15:0] energy);
    longint unsigned height;
    longint unsigned mant;
    longint unsigned seed;
    longint unsigned prod;
    longint unsigned resid;
    longint unsigned newton;
    longint unsigned recip;
    longint unsigned scaled;
    int lead;
    height = longint'(last) - longint'(first) + 1;
    lead = 0;
    for (int b = 0; b <= 12; b++)
      if (height[b])
        lead = b;
    mant = (height << (12 - lead)) & 64'h1FFF;
    seed = seed_value(8'(mant >> 4));
    prod = (mant * seed) & 64'hFF_FFFF;
    resid = (64'h100_0000 - prod) & 64'hFF_FFFF;
    newton = (seed * (resid >> 8)) & 64'h7FF_FFFF;
    recip = newton >> 9;
    scaled = (longint'(energy) * recip) & 64'h3_FFFF_FFFF;
    return 34'(scaled >> lead);
  endfunction

  // Deposit of one row, clamped to 17 bits
  function automatic logic [16:0] row_deposit(logic [33:0] weight, logic [11:0] first, logic [11:0] last,
                                              int row);
    int low;
    int high;
    longint unsigned coverage;
    longint unsigned rounded;
    low = (int'(first) > 16 * row) ? int'(first) : 16 * row;
    high = (int'(last) < 16 * row + 15) ? int'(last) : 16 * row + 15;
    coverage = (high >= low) ? longint'(high - low + 1) : 0;
    rounded = ((longint'(weight) * coverage) + 64'd65536) >> 17;
    if (rounded > 64'd65536)
      return 17'd65536;
    return 17'(rounded);
  endfunction

  // Saturating add; returns the new cell and whether it saturated
  function automatic logic [15:0] cell_add(logic [15:0] level, logic [16:0] deposit, output bit saturated);
    logic [17:0] sum;
    sum = {2'b00, level} + {1'b0, deposit};
    saturated = (sum > 18'd65535);
    return saturated ? 16'hFFFF : sum[15:0];
  endfunction

  // Decay write-back of one cell
  function automatic logic [15:0] cell_decay(logic [15:0] level, logic [3:0] shift);
    logic [15:0] loss;
    if (shift == 4'd0 || level == 16'd0)
      return level;
    loss = level >> shift;
    if (loss == 16'd0)
      loss = 16'd1;
    return level - loss;
  endfunction

  // Beat layout: bit p of cell i at 16 p + i
  function automatic logic [255:0] pack_beat(logic [15:0][15:0] cells);
    logic [255:0] beat;
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < 16; p++)
        beat[16 * p + i] = cells[i][p];
    return beat;
  endfunction

  function automatic logic [15:0] beat_cell(logic [255:0] beat, int i);
    logic [15:0] level;
    for (int p = 0; p < 16; p++)
      level[p] = beat[16 * p + i];
    return level;
  endfunction

  // Cell index of row r in column c
  function automatic int cell_index(int column, int row);
    return column * ROWS + row;
  endfunction

endpackage
