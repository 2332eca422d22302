// Shared sizes and the candidate direction tables.
package jialing_hdr_pkg;

  localparam int PIXEL_BITS = 12;
  localparam int RADIANCE_BITS = 20;
  localparam int CONF_BITS = 12;
  localparam int COST_BITS = 15;

  // Stage numbers of the pixel pipeline, counted from the west port register
  localparam int STAGE_INTERP = 17;
  localparam int STAGE_MERGE = 24;
  localparam int PIPE_CYCLES = 27;

  // CANDIDATE TABLES
  // Row pair: dy is always 2, so only dx is listed.
  function automatic int row_pair_dx(input int index);
    case (index)
      0: return 0;
      1: return 2;
      2: return -2;
      3: return 4;
      4: return -4;
      5: return 6;
      6: return -6;
      7: return 8;
      8: return -8;
      9: return 10;
      10: return -10;
      default: return 12;
    endcase
  endfunction

  function automatic int zigzag_dy(input int index);
    return (index == 1) ? 0 : 2;
  endfunction

  function automatic int zigzag_dx(input int index);
    case (index)
      0: return 0;
      1: return 2;
      2: return 4;
      3: return -4;
      4: return 8;
      5: return -8;
      6: return 12;
      7: return -12;
      8: return 16;
      9: return -16;
      10: return 20;
      default: return -20;
    endcase
  endfunction

  function automatic int abs_int(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Horizontal reach of the taps for N candidates
  function automatic int reach(input int num_directions);
    int widest;
    widest = 0;
    for (int i = 0; i < num_directions; i++) begin
      if (abs_int(row_pair_dx(i)) > widest) widest = abs_int(row_pair_dx(i));
      if (abs_int(zigzag_dx(i)) > widest) widest = abs_int(zigzag_dx(i));
    end
    return widest + 2;
  endfunction

endpackage
