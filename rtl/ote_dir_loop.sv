// Directory update loop: C5 and K5 merge, decision and count update.
module ote_dir_loop
  import ote_pkg::*;
#(
  parameter int DATA_W = ENT_COUNT_LSB + COUNT_W
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                peer_partner_up,

  // C5 stage
  input  logic                cmd_valid,
  input  logic [2:0]          cmd_op,
  input  logic [1:0]          cmd_src,
  input  logic [EPOCH_W-1:0]  cmd_stamp,
  input  logic                cmd_owner,
  input  logic                cmd_nomatch,
  input  logic [PQ_W-1:0]     cmd_pq_idx,
  input  logic [RANGE_W-1:0]  cmd_range,
  input  logic [RANGE_W-1:0]  cmd_next_range,   // now in C4
  input  logic [DATA_W-1:0]   cmd_entry,        // SRAM word before correction, or buffered copy
  input  logic [16:0]         cmd_check,        // parity error, one-hot syndrome halves

  // K5 stage
  input  logic                cpl_valid,
  input  logic [RANGE_W-1:0]  cpl_range,
  input  logic [RANGE_W-1:0]  cpl_next_range,   // now in K4
  input  logic [EPOCH_W-1:0]  cpl_epoch,
  input  logic [DATA_W-1:0]   cpl_entry,
  input  logic [16:0]         cpl_check,

  // write-buffer load, same edge as the loop registers
  output logic                cmd_write,
  output logic [DATA_W-1:0]   cmd_write_data,
  output logic                cpl_write,
  output logic [DATA_W-1:0]   cpl_write_data,

  // C5 decision
  output logic                c5_dec_valid,
  output logic [PQ_W-1:0]     c5_dec_pq_idx,
  output logic [1:0]          c5_dec_action,
  output logic [1:0]          c5_dec_status,
  output logic                c5_dec_counted,
  output logic                c5_dec_drop,
  output logic [RANGE_W-1:0]  c5_dec_range,
  output logic [EPOCH_W-1:0]  c5_dec_epoch,

  // C5 operation result
  output logic                c5_op_valid,
  output logic [2:0]          c5_op,
  output logic [RANGE_W-1:0]  c5_op_range,
  output logic [ENTRY_W-1:0]  c5_op_entry,
  output logic                c5_op_uncorrectable,
  output logic                c5_op_refused,

  // events
  output logic                drain_done,
  output logic [RANGE_W-1:0]  drain_range,
  output logic                acct_error,
  output logic                protocol_error,
  output logic [1:0]          ecc_corrected,
  output logic [1:0]          ecc_uncorrectable,
  output logic [RANGE_W-1:0]  ecc_range,
  output logic [RANGE_W-1:0]  k5_range          // range of the last K5 result
);

  localparam int STATE_LSB = ENT_STATE_LSB;
  localparam int EPOCH_LSB = ENT_EPOCH_LSB;
  localparam int COUNT_LSB = ENT_COUNT_LSB;

  // Hamming position of each data bit, as in the SEC-DED encoder.
  function automatic logic [DATA_W*6-1:0] position_table();
    logic [DATA_W*6-1:0] table_bits;
    int                  index;
    table_bits = '0;
    index = 0;
    for (int position = 3; position < 64 && index < DATA_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        table_bits[index*6 +: 6] = 6'(position);
        index++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [DATA_W*6-1:0] POSITION = position_table();

  logic                partner_up;

  // results of the last two cycles, both lanes
  logic                last_cmd_write;
  logic [RANGE_W-1:0]  last_cmd_range;
  logic [DATA_W-1:0]   last_cmd_data;
  logic                last_cpl_write;
  logic [RANGE_W-1:0]  last_cpl_range;
  logic [DATA_W-1:0]   last_cpl_data;
  logic                prior_cmd_write;
  logic [DATA_W-1:0]   prior_cmd_data;
  logic                prior_cpl_write;
  logic [DATA_W-1:0]   prior_cpl_data;

  // range compares made in C4 against the copies that will be the last and prior results
  logic [3:0]          cmd_same;
  logic [3:0]          cpl_same;
  logic [3:0]          copy_write;

  // SRAM words after correction
  logic [7:0]          cmd_syndrome_low;
  logic [7:0]          cmd_syndrome_high;
  logic [7:0]          cpl_syndrome_low;
  logic [7:0]          cpl_syndrome_high;
  logic [DATA_W-1:0]   cmd_fixed;
  logic                cmd_corrected;
  logic                cmd_uncorrectable;
  logic [DATA_W-1:0]   cpl_fixed;
  logic                cpl_corrected;
  logic                cpl_uncorrectable;

  // count steps of each copy
  logic [COUNT_W-1:0]  copy_count [4];
  logic [COUNT_W-1:0]  copy_up    [4];
  logic [COUNT_W-1:0]  copy_down  [4];
  logic [3:0]          copy_zero;
  logic [3:0]          copy_one;
  logic [COUNT_W-1:0]  cmd_sram_count;
  logic [COUNT_W-1:0]  cpl_sram_count;

  // command lane
  logic [3:0]          cmd_copy_hit;
  logic [3:0]          cmd_copy_select;
  logic [DATA_W-1:0]   cmd_merged;
  logic                cmd_from_sram;
  logic                cmd_entry_owner;
  logic [1:0]          cmd_entry_state;
  logic [EPOCH_W-1:0]  cmd_entry_epoch;
  logic [COUNT_W-1:0]  cmd_entry_count;
  logic                cmd_bad;
  logic                cmd_scrub;
  logic                cmd_local_owned;
  logic                cmd_stamp_match;
  logic                cmd_to_peer;
  logic [COUNT_W-1:0]  cmd_count_up;
  logic                cmd_update;
  logic [DATA_W-1:0]   cmd_result;
  logic [1:0]          cmd_action;
  logic [1:0]          cmd_status;
  logic [3:0]          cmd_copy_match;
  logic                cmd_sram_match;
  logic                cmd_may_count;
  logic                cmd_counted;
  logic [EPOCH_W-1:0]  cmd_dec_epoch;
  logic                cmd_refused;
  logic                cmd_protocol_error;
  logic                cmd_drop;
  logic                cmd_drain;

  // completion lane
  logic [3:0]          cpl_copy_hit;
  logic [3:0]          cpl_copy_select;
  logic [DATA_W-1:0]   cpl_merged;
  logic                cpl_from_sram;
  logic [1:0]          cpl_entry_state;
  logic [COUNT_W-1:0]  cpl_count_down;
  logic                cpl_count_zero;
  logic                cpl_bad;
  logic                cpl_scrub;
  logic [3:0]          cpl_copy_match;
  logic                cpl_sram_match;
  logic                cpl_epoch_match;
  logic                cpl_decrement;
  logic                cpl_last_one;
  logic [DATA_W-1:0]   cpl_result;
  logic                cpl_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_up <= 1'b0;
    end else begin
      partner_up <= peer_partner_up;
    end
  end

  // CORRECTION
  // The syndrome was registered at C4 and the single-bit correction is finished here, beside the
  // range compares of the merge, to keep it off the SRAM read path. Only the owner, state, epoch
  // and count bits are corrected, because the reserved bits are always written as zero.
  assign cmd_syndrome_low  = cmd_check[7:0];
  assign cmd_syndrome_high = cmd_check[15:8];
  assign cpl_syndrome_low  = cpl_check[7:0];
  assign cpl_syndrome_high = cpl_check[15:8];

  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      cmd_fixed[i] = cmd_entry[i] ^ (cmd_check[16] && cmd_syndrome_high[POSITION[i*6+3 +: 3]]
                                     && cmd_syndrome_low[POSITION[i*6 +: 3]]);
      cpl_fixed[i] = cpl_entry[i] ^ (cpl_check[16] && cpl_syndrome_high[POSITION[i*6+3 +: 3]]
                                     && cpl_syndrome_low[POSITION[i*6 +: 3]]);
    end
  end

  assign cmd_corrected     = cmd_check[16];
  assign cmd_uncorrectable = !cmd_check[16] && !(cmd_syndrome_high[0] && cmd_syndrome_low[0]);
  assign cpl_corrected     = cpl_check[16];
  assign cpl_uncorrectable = !cpl_check[16] && !(cpl_syndrome_high[0] && cpl_syndrome_low[0]);

  // BYPASS COMPARE
  // The ranges are compared a cycle ahead, so the merge only waits for the write flags.
  always_ff @(posedge clk) begin
    cmd_same[0] <= cmd_next_range == cmd_range;
    cmd_same[1] <= cmd_next_range == cpl_range;
    cmd_same[2] <= cmd_next_range == last_cmd_range;
    cmd_same[3] <= cmd_next_range == last_cpl_range;
    cpl_same[0] <= cpl_next_range == cmd_range;
    cpl_same[1] <= cpl_next_range == cpl_range;
    cpl_same[2] <= cpl_next_range == last_cmd_range;
    cpl_same[3] <= cpl_next_range == last_cpl_range;
  end

  assign copy_write = {prior_cpl_write, prior_cmd_write, last_cpl_write, last_cmd_write};

  // COPY ARITHMETIC
  // Count steps and tests are made on each copy and on the corrected SRAM word, and the merge
  // selects among the results, so no adder follows the merge.
  always_comb begin
    copy_count[0] = last_cmd_data[COUNT_LSB +: COUNT_W];
    copy_count[1] = last_cpl_data[COUNT_LSB +: COUNT_W];
    copy_count[2] = prior_cmd_data[COUNT_LSB +: COUNT_W];
    copy_count[3] = prior_cpl_data[COUNT_LSB +: COUNT_W];
    for (int k = 0; k < 4; k++) begin
      copy_up[k]   = copy_count[k] + 1'b1;
      copy_down[k] = copy_count[k] - 1'b1;
      copy_zero[k] = copy_count[k] == '0;
      copy_one[k]  = copy_count[k] == COUNT_W'(1);
    end
  end

  assign cmd_sram_count = cmd_fixed[COUNT_LSB +: COUNT_W];
  assign cpl_sram_count = cpl_fixed[COUNT_LSB +: COUNT_W];

  // COMMAND LANE MERGE
  // The newest copy wins. The two lanes of one cycle hold different banks, so at most one copy of
  // each age matches.
  assign cmd_copy_hit = cmd_same & copy_write;

  assign cmd_copy_select[0] = cmd_copy_hit[0];
  assign cmd_copy_select[1] = cmd_copy_hit[1] && !cmd_copy_hit[0];
  assign cmd_copy_select[2] = cmd_copy_hit[2] && !(|cmd_copy_hit[1:0]);
  assign cmd_copy_select[3] = cmd_copy_hit[3] && !(|cmd_copy_hit[2:0]);

  assign cmd_merged = (last_cmd_data  & {DATA_W{cmd_copy_select[0]}})
                    | (last_cpl_data  & {DATA_W{cmd_copy_select[1]}})
                    | (prior_cmd_data & {DATA_W{cmd_copy_select[2]}})
                    | (prior_cpl_data & {DATA_W{cmd_copy_select[3]}})
                    | (cmd_fixed      & {DATA_W{cmd_from_sram}});

  assign cmd_from_sram   = !(|cmd_copy_hit);
  assign cmd_bad         = cmd_from_sram && cmd_uncorrectable;
  assign cmd_scrub       = cmd_from_sram && cmd_corrected;
  assign cmd_entry_owner = cmd_merged[ENT_OWNER];
  assign cmd_entry_state = cmd_merged[STATE_LSB +: 2];
  assign cmd_entry_epoch = cmd_merged[EPOCH_LSB +: EPOCH_W];
  assign cmd_entry_count = cmd_merged[COUNT_LSB +: COUNT_W];

  // COMMAND LANE CHECK
  // The stamp is compared with every copy before the merge picks one, so the compare runs beside
  // the select instead of after it.
  assign cmd_copy_match[0] = cmd_stamp == last_cmd_data[EPOCH_LSB +: EPOCH_W];
  assign cmd_copy_match[1] = cmd_stamp == last_cpl_data[EPOCH_LSB +: EPOCH_W];
  assign cmd_copy_match[2] = cmd_stamp == prior_cmd_data[EPOCH_LSB +: EPOCH_W];
  assign cmd_copy_match[3] = cmd_stamp == prior_cpl_data[EPOCH_LSB +: EPOCH_W];
  assign cmd_sram_match    = cmd_stamp == cmd_fixed[EPOCH_LSB +: EPOCH_W];

  assign cmd_stamp_match = cmd_from_sram ? cmd_sram_match : |(cmd_copy_select & cmd_copy_match);
  assign cmd_local_owned = cmd_entry_owner == OWNER_LOCAL && cmd_entry_state == ST_OWNED;
  assign cmd_to_peer     = cmd_entry_owner == OWNER_PEER
                        || (cmd_local_owned && cmd_src == SRC_PEER && !cmd_stamp_match);

  always_comb begin
    cmd_count_up = (cmd_sram_count + 1'b1) & {COUNT_W{cmd_from_sram}};
    for (int k = 0; k < 4; k++) begin
      cmd_count_up = cmd_count_up | (copy_up[k] & {COUNT_W{cmd_copy_select[k]}});
    end
  end

  // The stamp match comes last, so a counted command is the owned case with the match applied.
  assign cmd_may_count = cmd_op == OP_CMD && !cmd_nomatch && !cmd_bad && cmd_local_owned;
  assign cmd_counted   = cmd_may_count && (cmd_src != SRC_PEER || cmd_stamp_match);

  // COMMAND LANE RESULT
  // A corrected word is written back unchanged so that the SRAM is scrubbed.
  always_comb begin
    cmd_result         = cmd_merged;
    cmd_update         = cmd_scrub;
    cmd_action         = ACT_DISPATCH;
    cmd_status         = DSP_OK;
    cmd_dec_epoch      = cmd_entry_epoch;
    cmd_refused        = 1'b0;
    cmd_protocol_error = 1'b0;
    cmd_drop           = 1'b0;
    cmd_drain          = 1'b0;
    case (cmd_op)
      OP_CMD: begin
        if (cmd_nomatch) begin
          cmd_status    = DSP_NO_NS;
          cmd_dec_epoch = '0;
        end else if (cmd_bad) begin
          cmd_status    = DSP_UNCORR;
          cmd_dec_epoch = '0;
        end else if (cmd_to_peer) begin
          if (partner_up) begin
            cmd_action = ACT_FORWARD;
          end else begin
            cmd_status = DSP_RETRY;
          end
        end else if (cmd_entry_state != ST_OWNED) begin
          cmd_action = ACT_PARK;
        end
      end
      OP_INSTALL: begin
        cmd_update                          = 1'b1;
        cmd_result[ENT_OWNER]               = cmd_owner;
        cmd_result[STATE_LSB +: 2]          = ST_OWNED;
        cmd_result[EPOCH_LSB +: EPOCH_W]    = cmd_stamp;
        if (cmd_bad) begin
          cmd_result[COUNT_LSB +: COUNT_W] = '0;
        end
      end
      OP_MIG_START: begin
        if (cmd_bad || !cmd_local_owned) begin
          cmd_refused = 1'b1;
        end else begin
          cmd_update = 1'b1;
          if (cmd_entry_count == '0) begin
            cmd_result[STATE_LSB +: 2] = ST_FENCED;
            cmd_drain                  = 1'b1;
          end else begin
            cmd_result[STATE_LSB +: 2] = ST_DRAINING;
          end
        end
      end
      OP_SHIP: begin
        if (!cmd_bad && cmd_entry_state == ST_FENCED) begin
          cmd_update                 = 1'b1;
          cmd_result[STATE_LSB +: 2] = ST_TRANSFERRING;
        end
      end
      OP_MIG_DONE: begin
        if (!cmd_bad && cmd_entry_state == ST_TRANSFERRING) begin
          cmd_update                       = 1'b1;
          cmd_result[ENT_OWNER]            = OWNER_PEER;
          cmd_result[STATE_LSB +: 2]       = ST_OWNED;
          cmd_result[EPOCH_LSB +: EPOCH_W] = cmd_stamp;
        end else begin
          cmd_protocol_error = !cmd_bad;
        end
      end
      OP_ABORT: begin
        if (!cmd_bad) begin
          cmd_update                 = 1'b1;
          cmd_result[ENT_OWNER]      = OWNER_LOCAL;
          cmd_result[STATE_LSB +: 2] = ST_OWNED;
        end
      end
      // A header for a range held here is dropped, and its queue entry leaves without a message.
      OP_CTX_INST: begin
        cmd_action    = ACT_ACK;
        cmd_dec_epoch = cmd_stamp;
        if (!cmd_bad && cmd_entry_owner != OWNER_PEER) begin
          cmd_protocol_error = 1'b1;
          cmd_drop           = 1'b1;
        end else begin
          cmd_update                       = 1'b1;
          cmd_result[ENT_OWNER]            = OWNER_LOCAL;
          cmd_result[STATE_LSB +: 2]       = ST_OWNED;
          cmd_result[EPOCH_LSB +: EPOCH_W] = cmd_stamp;
          cmd_result[COUNT_LSB +: COUNT_W] = '0;
        end
      end
      default: begin
      end
    endcase
  end

  assign cmd_write = cmd_valid && (cmd_update || cmd_counted);

  always_comb begin
    cmd_write_data = cmd_result;
    if (cmd_counted) begin
      cmd_write_data[COUNT_LSB +: COUNT_W] = cmd_count_up;
    end
  end

  // COMPLETION LANE MERGE
  assign cpl_copy_hit = cpl_same & copy_write;

  assign cpl_copy_select[0] = cpl_copy_hit[0];
  assign cpl_copy_select[1] = cpl_copy_hit[1] && !cpl_copy_hit[0];
  assign cpl_copy_select[2] = cpl_copy_hit[2] && !(|cpl_copy_hit[1:0]);
  assign cpl_copy_select[3] = cpl_copy_hit[3] && !(|cpl_copy_hit[2:0]);

  assign cpl_merged = (last_cmd_data  & {DATA_W{cpl_copy_select[0]}})
                    | (last_cpl_data  & {DATA_W{cpl_copy_select[1]}})
                    | (prior_cmd_data & {DATA_W{cpl_copy_select[2]}})
                    | (prior_cpl_data & {DATA_W{cpl_copy_select[3]}})
                    | (cpl_fixed      & {DATA_W{cpl_from_sram}});

  assign cpl_from_sram   = !(|cpl_copy_hit);
  assign cpl_bad         = cpl_from_sram && cpl_uncorrectable;
  assign cpl_scrub       = cpl_from_sram && cpl_corrected;
  assign cpl_entry_state = cpl_merged[STATE_LSB +: 2];

  // COMPLETION LANE RESULT
  assign cpl_copy_match[0] = cpl_epoch == last_cmd_data[EPOCH_LSB +: EPOCH_W];
  assign cpl_copy_match[1] = cpl_epoch == last_cpl_data[EPOCH_LSB +: EPOCH_W];
  assign cpl_copy_match[2] = cpl_epoch == prior_cmd_data[EPOCH_LSB +: EPOCH_W];
  assign cpl_copy_match[3] = cpl_epoch == prior_cpl_data[EPOCH_LSB +: EPOCH_W];
  assign cpl_sram_match    = cpl_epoch == cpl_fixed[EPOCH_LSB +: EPOCH_W];
  assign cpl_epoch_match   = cpl_from_sram ? cpl_sram_match : |(cpl_copy_select & cpl_copy_match);

  always_comb begin
    cpl_count_down = (cpl_sram_count - 1'b1) & {COUNT_W{cpl_from_sram}};
    cpl_count_zero = cpl_from_sram && cpl_sram_count == '0;
    cpl_last_one   = cpl_from_sram && cpl_sram_count == COUNT_W'(1);
    for (int k = 0; k < 4; k++) begin
      cpl_count_down = cpl_count_down | (copy_down[k] & {COUNT_W{cpl_copy_select[k]}});
      cpl_count_zero = cpl_count_zero | (copy_zero[k] && cpl_copy_select[k]);
      cpl_last_one   = cpl_last_one | (copy_one[k] && cpl_copy_select[k]);
    end
  end

  assign cpl_decrement = !cpl_bad && cpl_epoch_match && !cpl_count_zero;
  assign cpl_drain     = cpl_decrement && cpl_last_one && cpl_entry_state == ST_DRAINING;

  always_comb begin
    cpl_result                        = cpl_merged;
    cpl_result[COUNT_LSB +: COUNT_W]  = cpl_count_down;
    if (cpl_drain) begin
      cpl_result[STATE_LSB +: 2] = ST_FENCED;
    end
  end

  assign cpl_write      = cpl_valid && (cpl_decrement || cpl_scrub);
  assign cpl_write_data = cpl_decrement ? cpl_result : cpl_merged;

  // LOOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cmd_write  <= 1'b0;
      last_cpl_write  <= 1'b0;
      prior_cmd_write <= 1'b0;
      prior_cpl_write <= 1'b0;
    end else begin
      last_cmd_write  <= cmd_write;
      last_cpl_write  <= cpl_write;
      prior_cmd_write <= last_cmd_write;
      prior_cpl_write <= last_cpl_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      last_cmd_range <= cmd_range;
      last_cmd_data  <= cmd_write_data;
    end
    if (cpl_valid) begin
      last_cpl_range <= cpl_range;
      last_cpl_data  <= cpl_write_data;
    end
    prior_cmd_data  <= last_cmd_data;
    prior_cpl_data  <= last_cpl_data;
  end

  // DECISION AND OPERATION RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c5_dec_valid <= 1'b0;
      c5_op_valid  <= 1'b0;
    end else begin
      c5_dec_valid <= cmd_valid && (cmd_op == OP_CMD || cmd_op == OP_CTX_INST);
      c5_op_valid  <= cmd_valid && cmd_op != OP_CMD;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      c5_dec_pq_idx       <= cmd_pq_idx;
      c5_dec_action       <= cmd_action;
      c5_dec_status       <= cmd_status;
      c5_dec_counted      <= cmd_counted;
      c5_dec_drop         <= cmd_drop;
      c5_dec_epoch        <= cmd_dec_epoch;
      c5_op               <= cmd_op;
      c5_op_uncorrectable <= cmd_bad;
      c5_op_refused       <= cmd_refused;
    end
  end

  assign c5_dec_range = last_cmd_range;
  assign c5_op_range  = last_cmd_range;
  assign c5_op_entry  = {{(ENTRY_W - DATA_W){1'b0}}, last_cmd_data};
  assign k5_range     = last_cpl_range;

  // EVENTS
  // Only one range drains at a time, so a drain done from both lanes in one cycle is not expected
  // and the command lane takes the range.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done        <= 1'b0;
      acct_error        <= 1'b0;
      protocol_error    <= 1'b0;
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      drain_done        <= (cmd_valid && cmd_drain) || (cpl_valid && cpl_drain);
      acct_error        <= cpl_valid && !cpl_decrement && !cpl_bad;
      protocol_error    <= cmd_valid && cmd_protocol_error;
      ecc_corrected     <= {cpl_valid && cpl_scrub, cmd_valid && cmd_scrub};
      ecc_uncorrectable <= {cpl_valid && cpl_bad, cmd_valid && cmd_bad};
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_drain) begin
      drain_range <= cmd_range;
    end else if (cpl_valid && cpl_drain) begin
      drain_range <= cpl_range;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_bad) begin
      ecc_range <= cmd_range;
    end else if (cpl_valid && cpl_bad) begin
      ecc_range <= cpl_range;
    end else if (cmd_valid && cmd_scrub) begin
      ecc_range <= cmd_range;
    end else if (cpl_valid && cpl_scrub) begin
      ecc_range <= cpl_range;
    end
  end

endmodule
