// ----------------------------------------------------------------------------
// ifu_lenwalk.sv : instruction end walk and branch directions
// ----------------------------------------------------------------------------

module ifu_lenwalk
  import ifu_pkg::*;
(
  input  logic         restart,
  input  logic [3:0]   offset,
  input  logic [15:0]  carry,

  // window positions 1 to 30, position 15 is byte 0 of this block
  input  logic [5:0]   length [31],
  input  logic [2:0]   kind [31],
  input  logic [3:0]   cond [31],
  input  logic [1:0]   disp_size [31],

  // window bytes 12 to 30
  input  logic [151:0] tail_bytes,

  // direction inputs, agree by the position of the last byte
  input  logic [15:0]  agree,
  input  logic         tables,
  input  logic         itb_usable,

  output logic [15:0]  end_mark,
  output logic [15:0]  long_mark,
  output logic [15:0]  carry_next,
  output logic [4:0]   pend_start,

  // first predicted-taken branch
  output logic         br_valid,
  output logic [2:0]   br_kind,
  output logic [31:0]  br_disp,
  output logic [3:0]   br_end,

  // every branch by the position of its last byte
  output logic [15:0]  br_at,
  output logic [15:0]  cond_at,
  output logic [15:0]  taken_at,
  output logic [15:0]  static_at,
  output logic [15:0]  tables_at,
  output logic [15:0]  itb_at
);

  // ==========================================================================
  // Ends of every start
  // ==========================================================================

  // starts in the previous block, window positions 1 to 14; a long one is cut
  // at byte c-1, and length 0 stands for a run of 15 prefixes
  logic [15:0] pend_end [15];
  logic [14:0] pend_long;
  logic [14:0] pend_branch;

  always_comb begin
    for (int c = 0; c < 15; c++) begin
      pend_end[c]    = '0;
      pend_long[c]   = 1'b0;
      pend_branch[c] = 1'b0;
      if (c >= 1) begin
        pend_long[c] = (length[c] >= 6'd16) | (length[c] == 6'd0);
        for (int i = 0; i < c; i++)
          pend_end[c][i] = ~pend_long[c] & (length[c] == 6'(i + 16 - c));
        if (pend_long[c])
          pend_end[c][c-1] = 1'b1;
        pend_branch[c] = ~pend_long[c] & (kind[c] != KIND_NONE);
      end
    end
  end

  // starts in this block: j = 0 to 15 at window position 15 + j
  logic [15:0] end_of [16];
  logic [15:0] over;
  logic [1:0]  long_start;
  logic [15:0] branch;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      end_of[j] = '0;
      if (j < 2) begin
        long_start[j] = (length[15+j] >= 6'd16) | (length[15+j] == 6'd0);
        over[j]       = 1'b0;
        for (int i = j; i < 16; i++)
          end_of[j][i] = ~long_start[j] & (length[15+j] == 6'(i - j + 1));
        if (long_start[j])
          end_of[j][j+14] = 1'b1;
      end else begin
        over[j] = (length[15+j] >= 6'(17 - j)) | (length[15+j] == 6'd0);
        for (int i = j; i < 16; i++)
          end_of[j][i] = (length[15+j] == 6'(i - j + 1));
      end
      branch[j] = (kind[15+j] != KIND_NONE) & ~over[j] & ~((j < 2) && long_start[j % 2]);
    end
  end

  // ==========================================================================
  // Direction of a branch at every start
  // ==========================================================================

  localparam int DIR_TAKEN       = 4;
  localparam int DIR_STATIC      = 3;
  localparam int DIR_TABLES      = 2;
  localparam int DIR_CONDITIONAL = 1;
  localparam int DIR_ITB         = 0;

  // static rule and agree counter of one branch
  function automatic logic [4:0] direction(input logic [2:0] branch_kind, input logic [3:0] code,
                                           input logic backward, input logic agree_bit,
                                           input logic tables_on, input logic itb_on);
    logic       jcc;
    logic       loop;
    logic       indirect;
    logic       flag_test;
    logic       counted;
    logic       static_taken;
    logic       use_tables;
    logic [4:0] result;

    jcc       = branch_kind == KIND_JCC;
    loop      = branch_kind == KIND_LOOP;
    indirect  = (branch_kind == KIND_JMP_IND) | (branch_kind == KIND_CALL_IND);
    flag_test = (code[3:1] == 3'b000) | (code[3:1] == 3'b101);
    counted   = ~&code[1:0];

    // O and P are predicted not taken, NO and NP taken, JrCXZ not taken.
    static_taken = (jcc & (flag_test ? code[0] : backward))
                 | (loop & counted & backward)
                 | (branch_kind == KIND_JMP)
                 | (branch_kind == KIND_CALL)
                 | (branch_kind == KIND_RET)
                 | (indirect & itb_on);
    use_tables   = ((jcc & ~flag_test) | (loop & counted)) & tables_on;

    result[DIR_TAKEN]       = use_tables ? static_taken ^ ~agree_bit : static_taken;
    result[DIR_STATIC]      = static_taken;
    result[DIR_TABLES]      = use_tables;
    result[DIR_CONDITIONAL] = jcc | loop;
    result[DIR_ITB]         = indirect & itb_on;
    return result;
  endfunction

  // The displacement ends with the instruction, so its sign is bit 7 of the
  // last byte.
  logic [15:0] sign;
  logic [4:0]  decision [16];
  logic [4:0]  pend_decision [15];
  logic [15:0] taken_branch;
  logic [14:0] pend_taken;

  for (genvar i = 0; i < 16; i++) begin : g_sign
    assign sign[i] = tail_bytes[8*i + 31];
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      decision[j]     = direction(kind[15+j], cond[15+j], |(end_of[j] & sign), |(end_of[j] & agree), tables, itb_usable);
      taken_branch[j] = branch[j] & decision[j][DIR_TAKEN];
    end
    for (int c = 0; c < 15; c++) begin
      pend_decision[c] = direction(kind[c], cond[c], |(pend_end[c] & sign), |(pend_end[c] & agree), tables, itb_usable);
      pend_taken[c]    = pend_branch[c] & pend_decision[c][DIR_TAKEN];
    end
  end

  // ==========================================================================
  // Entry into this block
  // ==========================================================================

  logic [15:0] restart_start;
  logic [14:0] pending_end;
  logic [15:0] entry;

  for (genvar j = 0; j < 16; j++) begin : g_restart
    assign restart_start[j] = (offset == 4'(j));
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      logic [14:0] column;
      for (int c = 0; c < 15; c++)
        column[c] = carry[c] & pend_end[c][i];
      pending_end[i] = |column;
    end
  end

  assign entry = restart ? restart_start : {pending_end[14:0], carry[15]};

  // ==========================================================================
  // Walk inside each group of four starts, from each entry
  // ==========================================================================

  // next[j][y]: start j is followed by start y, 16 being the next block
  logic [16:0] next [16];

  for (genvar j = 0; j < 16; j++) begin : g_next
    assign next[j] = {end_of[j], 1'b0};
  end

  logic [3:0]  visit [4][4];
  logic [16:0] leave [4][4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int e = 0; e < 4; e++) begin
        visit[g][e] = '0;
        visit[g][e][e] = 1'b1;
        for (int m = 1; m < 4; m++)
          for (int l = 0; l < m; l++)
            if (l >= e)
              visit[g][e][m] = visit[g][e][m] | (visit[g][e][l] & next[4*g+l][4*g+m]);

        leave[g][e] = '0;
        for (int l = 0; l < 4; l++)
          if (l >= e)
            leave[g][e] = leave[g][e] | ({17{visit[g][e][l]}} & next[4*g+l]);
        leave[g][e][4*g +: 4] = 4'b0000;
      end
    end
  end

  // ==========================================================================
  // Lookahead: entry into each later group, and the block end, from every start
  // ==========================================================================

  // reach[a][y]: entering the block's walk at start a, start y is visited as
  // the first start of its group (y > group of a), y = 16 for the block end
  logic [16:0] reach [16];
  logic [16:0] reach_group3 [4];
  logic [16:0] reach_group2 [4];
  logic [16:0] reach_group1 [4];
  logic [16:0] reach_group0 [4];

  // through the later groups, whose own reach is already known
  function automatic logic [16:0] compose(input logic [16:0] leave_from, input logic [15:0][16:0] later, input int group);
    logic [16:0] result;
    for (int y = 0; y < 17; y++) begin
      logic [15:0] column;
      for (int f = 0; f < 16; f++) begin
        logic [16:0] row;
        row = later[f];
        column[f] = (f >= 4*group + 4) && (y >= 4 * (f / 4) + 4) && leave_from[f] && row[y];
      end
      result[y] = leave_from[y] | (|column);
    end
    return result;
  endfunction

  always_comb begin
    logic [15:0][16:0] later;
    for (int f = 0; f < 16; f++)
      later[f] = '0;
    for (int e = 0; e < 4; e++)
      reach_group3[e] = leave[3][e];
    for (int e = 0; e < 4; e++)
      later[12+e] = reach_group3[e];
    for (int e = 0; e < 4; e++)
      reach_group2[e] = compose(leave[2][e], later, 2);
  end

  always_comb begin
    logic [15:0][16:0] later;
    for (int f = 0; f < 16; f++)
      later[f] = '0;
    for (int e = 0; e < 4; e++) begin
      later[8+e]  = reach_group2[e];
      later[12+e] = reach_group3[e];
    end
    for (int e = 0; e < 4; e++)
      reach_group1[e] = compose(leave[1][e], later, 1);
  end

  always_comb begin
    logic [15:0][16:0] later;
    for (int f = 0; f < 4; f++)
      later[f] = '0;
    for (int e = 0; e < 4; e++) begin
      later[4+e]  = reach_group1[e];
      later[8+e]  = reach_group2[e];
      later[12+e] = reach_group3[e];
    end
    for (int e = 0; e < 4; e++)
      reach_group0[e] = compose(leave[0][e], later, 0);
  end

  for (genvar e = 0; e < 4; e++) begin : g_reach
    assign reach[e]    = reach_group0[e];
    assign reach[4+e]  = reach_group1[e];
    assign reach[8+e]  = reach_group2[e];
    assign reach[12+e] = reach_group3[e];
  end

  logic [3:0]  enter [4];
  logic [15:0] reach_end;
  logic        block_end;

  for (genvar a = 0; a < 16; a++) begin : g_reach_end
    assign reach_end[a] = reach[a][16];
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int m = 0; m < 4; m++) begin
        logic [15:0] column;
        for (int a = 0; a < 16; a++)
          column[a] = (a < 4*h) ? (entry[a] & reach[a][4*h+m]) : 1'b0;
        enter[h][m] = entry[4*h+m] | (|column);
      end
    end
    block_end = |(entry & reach_end);
  end

  // ==========================================================================
  // Marks and carried start
  // ==========================================================================

  logic [15:0] visited;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      visited[4*g +: 4] = '0;
      for (int e = 0; e < 4; e++)
        visited[4*g +: 4] = visited[4*g +: 4] | ({4{enter[g][e]}} & visit[g][e]);
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_mark
    assign end_mark[i] = visited[i+1] & ~(restart & restart_start[i+1]);
  end

  assign end_mark[15] = block_end;

  always_comb begin
    long_mark = '0;
    for (int c = 1; c < 15; c++)
      long_mark[c-1] = ~restart & carry[c] & pend_long[c];
    long_mark[14] = long_mark[14] | (visited[0] & long_start[0]);
    long_mark[15] = long_mark[15] | (visited[1] & long_start[1]);
  end

  always_comb begin
    carry_next = '0;
    carry_next[15] = block_end;
    for (int j = 1; j < 16; j++)
      carry_next[j-1] = visited[j] & over[j];
  end

  always_comb begin
    pend_start = 5'd15 + {1'b0, offset};
    if (!restart) begin
      pend_start = '0;
      for (int c = 0; c < 16; c++)
        if (carry[c])
          pend_start = pend_start | 5'(c);
    end
  end

  // ==========================================================================
  // First predicted-taken branch: in each group, then across groups
  // ==========================================================================

  logic [3:0] local_first [4][4];
  logic       local_any [4][4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int e = 0; e < 4; e++) begin
        logic [3:0] hits;
        logic       seen;
        hits = visit[g][e] & taken_branch[4*g +: 4];
        seen = 1'b0;
        for (int m = 0; m < 4; m++) begin
          local_first[g][e][m] = hits[m] & ~seen;
          seen = seen | hits[m];
        end
        local_any[g][e] = seen;
      end
    end
  end

  // per start: end byte and displacement select by size
  logic [3:0]  end_index [31];
  logic [15:0] short_end [16];
  logic [15:0] word_end [16];
  logic [15:0] double_end [16];

  always_comb begin
    for (int p = 0; p < 31; p++) begin
      end_index[p] = length[p][3:0] + 4'(p);
    end
    for (int j = 0; j < 16; j++) begin
      short_end[j]  = end_of[j] & {16{disp_size[15+j] == 2'd1}};
      word_end[j]   = end_of[j] & {16{disp_size[15+j] == 2'd2}};
      double_end[j] = end_of[j] & {16{disp_size[15+j] == 2'd3}};
    end
  end

  // displacement ending at a byte, by size, selected by one-hot ends
  function automatic logic [31:0] displacement(input logic [15:0] short_at, input logic [15:0] word_at,
                                               input logic [15:0] double_at, input logic [151:0] bytes);
    logic [31:0] value;
    for (int b = 0; b < 32; b++) begin
      logic [47:0] column;
      for (int i = 0; i < 16; i++) begin
        column[3*i]   = short_at[i]  & ((b < 8)  ? bytes[8*i+24+b] : bytes[8*i+31]);
        column[3*i+1] = word_at[i]   & ((b < 16) ? bytes[8*i+16+b] : bytes[8*i+31]);
        column[3*i+2] = double_at[i] & bytes[8*i+b];
      end
      value[b] = |column;
    end
    return value;
  endfunction

  // ends of the first taken branch of each group, by displacement size,
  // found for every entry ahead of the walk
  logic [15:0] local_sized [4][4][3];

  always_comb begin
    for (int g = 0; g < 4; g++)
      for (int e = 0; e < 4; e++) begin
        local_sized[g][e][0] = '0;
        local_sized[g][e][1] = '0;
        local_sized[g][e][2] = '0;
        for (int m = 0; m < 4; m++) begin
          local_sized[g][e][0] = local_sized[g][e][0] | ({16{local_first[g][e][m]}} & short_end[4*g+m]);
          local_sized[g][e][1] = local_sized[g][e][1] | ({16{local_first[g][e][m]}} & word_end[4*g+m]);
          local_sized[g][e][2] = local_sized[g][e][2] | ({16{local_first[g][e][m]}} & double_end[4*g+m]);
        end
      end
  end

  // candidate of each group: its first taken branch
  logic [3:0]  candidate_select [4];
  logic [2:0]  candidate_kind [4];
  logic [3:0]  candidate_end [4];
  logic [15:0] candidate_sized [4][3];
  logic [3:0]  group_any;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      candidate_select[g] = '0;
      group_any[g]        = 1'b0;
      for (int z = 0; z < 3; z++)
        candidate_sized[g][z] = '0;
      for (int e = 0; e < 4; e++) begin
        candidate_select[g] = candidate_select[g] | ({4{enter[g][e]}} & local_first[g][e]);
        group_any[g]        = group_any[g] | (enter[g][e] & local_any[g][e]);
        for (int z = 0; z < 3; z++)
          candidate_sized[g][z] = candidate_sized[g][z] | ({16{enter[g][e]}} & local_sized[g][e][z]);
      end
      candidate_kind[g] = '0;
      candidate_end[g]  = '0;
      for (int m = 0; m < 4; m++) begin
        candidate_kind[g] = candidate_kind[g] | ({3{candidate_select[g][m]}} & kind[15+4*g+m]);
        candidate_end[g]  = candidate_end[g]  | ({4{candidate_select[g][m]}} & end_index[15+4*g+m]);
      end
    end
  end

  // pending branch, taken
  logic        pending_taken;
  logic [2:0]  pending_kind;
  logic [3:0]  pending_end_index;
  logic [15:0] pending_sized [3];

  always_comb begin
    pending_taken = ~restart & (|(carry[14:0] & pend_taken));
    for (int b = 0; b < 4; b++) begin
      logic [14:0] column_end;
      for (int c = 0; c < 15; c++)
        column_end[c] = carry[c] & end_index[c][b];
      pending_end_index[b] = |column_end;
    end
    for (int b = 0; b < 3; b++) begin
      logic [14:0] column_kind;
      for (int c = 0; c < 15; c++)
        column_kind[c] = carry[c] & kind[c][b];
      pending_kind[b] = |column_kind;
    end
    for (int z = 0; z < 3; z++)
      for (int i = 0; i < 16; i++) begin
        logic [14:0] column_sized;
        for (int c = 0; c < 15; c++)
          column_sized[c] = carry[c] & (disp_size[c] == 2'(z + 1)) & pend_end[c][i];
        pending_sized[z][i] = |column_sized;
      end
  end

  // a taken branch met from every start up to each later group
  logic       any_to [4][16];
  logic [3:0] earlier;

  always_comb begin
    for (int h = 0; h < 4; h++)
      for (int a = 0; a < 16; a++)
        any_to[h][a] = 1'b0;

    for (int h = 1; h < 4; h++) begin
      for (int g = h - 1; g >= 0; g--) begin
        for (int e = 0; e < 4; e++) begin
          logic later;
          later = 1'b0;
          for (int f = 4*g + 4; f < 4*h; f++)
            later = later | (leave[g][e][f] & any_to[h][f]);
          any_to[h][4*g+e] = local_any[g][e] | later;
        end
      end
    end

    for (int h = 0; h < 4; h++) begin
      logic [15:0] column;
      for (int a = 0; a < 16; a++)
        column[a] = (a < 4*h) & entry[a] & any_to[h][a];
      earlier[h] = pending_taken | (|column);
    end
  end

  // ==========================================================================
  // Fields of the first taken branch
  // ==========================================================================

  // a group without a taken branch has no candidate, so a group takes part
  // whenever no taken branch lies ahead of it
  logic [3:0] take;

  assign take = ~earlier;

  // the later groups are entered last but can only end in the last 8 and 4
  // bytes, so their displacements are selected alone and picked afterwards
  always_comb begin
    logic [15:0] sized [3];
    logic [31:0] late_disp [2];

    br_valid = pending_taken;
    br_kind  = {3{pending_taken}} & pending_kind;
    br_end   = {4{pending_taken}} & pending_end_index;
    for (int z = 0; z < 3; z++)
      sized[z] = {16{pending_taken}} & pending_sized[z];
    for (int g = 0; g < 4; g++) begin
      br_valid = br_valid | (take[g] & group_any[g]);
      br_kind  = br_kind  | ({3{take[g]}} & candidate_kind[g]);
      br_end   = br_end   | ({4{take[g]}} & candidate_end[g]);
    end
    for (int g = 0; g < 2; g++)
      for (int z = 0; z < 3; z++)
        sized[z] = sized[z] | ({16{take[g]}} & candidate_sized[g][z]);
    for (int g = 2; g < 4; g++)
      late_disp[g-2] = displacement(candidate_sized[g][0], candidate_sized[g][1], candidate_sized[g][2], tail_bytes);
    br_disp = displacement(sized[0], sized[1], sized[2], tail_bytes)
            | ({32{take[2]}} & late_disp[0]) | ({32{take[3]}} & late_disp[1]);
  end

  // ==========================================================================
  // Every branch by the position of its last byte
  // ==========================================================================

  // Each byte is the end of at most one instruction of the walk, so the
  // direction of every start is folded onto the byte where it ends.
  logic [5:0] at_end [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      at_end[i] = '0;
      for (int j = 0; j <= i; j++)
        at_end[i] = at_end[i] | ({6{visited[j] & end_of[j][i] & branch[j]}} & {1'b1, decision[j]});
      for (int c = i + 1; c < 15; c++)
        at_end[i] = at_end[i] | ({6{~restart & carry[c] & pend_end[c][i] & pend_branch[c]}} & {1'b1, pend_decision[c]});
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_at_end
    assign br_at[i]     = at_end[i][5];
    assign taken_at[i]  = at_end[i][DIR_TAKEN];
    assign static_at[i] = at_end[i][DIR_STATIC];
    assign tables_at[i] = at_end[i][DIR_TABLES];
    assign cond_at[i]   = at_end[i][DIR_CONDITIONAL];
    assign itb_at[i]    = at_end[i][DIR_ITB];
  end

endmodule
