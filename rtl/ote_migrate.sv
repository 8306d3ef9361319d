// Migration sequencer with staging, directory operations from registers and peer message execution.
module ote_migrate
  import ote_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          partner_up,

  // REGISTER REQUESTS AND STATUS
  input  logic          mig_start_valid,
  input  logic [10:0]   mig_start_range,
  input  logic          dir_cmd_valid,
  input  logic [1:0]    dir_cmd_op,
  input  logic [10:0]   dir_cmd_range,
  input  logic [10:0]   dir_cmd_count,   // count - 1
  input  logic          dir_cmd_owner,
  input  logic [15:0]   dir_cmd_epoch,
  output logic          dir_busy,
  output logic          mig_active,
  output logic [31:0]   mig_status,
  output logic [15:0]   link_errors,
  output logic          irq_mig_done,
  output logic          irq_mig_refused,
  output logic          irq_mig_aborted,
  output logic          irq_link_error,

  // SEQUENCER OPERATIONS INTO C1
  output logic          seq_valid,
  input  logic          seq_ready,
  output logic [2:0]    seq_op,
  output logic [10:0]   seq_range,
  output logic [15:0]   seq_epoch,
  output logic          seq_owner,

  // LOOP RESULTS
  input  logic          c5_op_valid,
  input  logic [2:0]    c5_op,
  input  logic [31:0]   c5_op_entry,
  input  logic          c5_op_refused,
  input  logic          drain_done,
  input  logic [10:0]   drain_range,
  input  logic [1:0]    ecc_uncorrectable,  // [0] C5 result, [1] K5 result
  input  logic [10:0]   c5_op_range,
  input  logic [10:0]   k5_range,
  input  logic          protocol_error,

  // PARK EXIT
  input  logic          park_valid,
  output logic          park_ready,
  output logic          park_full,
  input  logic [511:0]  park_data,
  input  logic [3:0]    pq_park_count,
  input  logic [3:0]    pq_count,
  input  logic [3:0]    pq_cmd_count,

  // PEER-IN MESSAGES
  input  logic          pin_msg_valid,
  output logic          pin_msg_ready,
  input  logic [1:0]    pin_msg_kind,
  input  logic [10:0]   pin_msg_range,
  input  logic [15:0]   pin_msg_epoch,
  input  logic [1:0]    pin_error,

  // SHIPPING AND REPLAY THROUGH THE LINK REGISTER
  output logic          ship_valid,
  input  logic          ship_ready,
  output logic          ship_replay,
  output logic          ship_header,
  output logic [15:0]   ship_epoch,
  output logic [511:0]  ship_data,
  input  logic          rpl_taken,
  input  logic          ack_held
);

  typedef enum logic [3:0] {
    MIG_IDLE,
    MIG_START_REQ,
    MIG_START_WAIT,
    MIG_DRAIN,
    MIG_FENCE,
    MIG_SHIP,
    MIG_WAIT_ACK,
    MIG_FINISH,
    MIG_ABORT_REQ,
    MIG_REPLAY
  } mig_state_t;

  localparam logic [5:0] HEADER_SLOT = 6'd63;
  localparam logic [5:0] LAST_SLOT   = 6'(STAGE_SLOTS - 1);

  mig_state_t  state;
  mig_state_t  state_next;

  logic [10:0] mig_range;
  logic [15:0] mig_epoch;       // next epoch of the range
  logic        loop_settled;    // last done or abort operation has left C5

  // STAGING STATE
  logic [5:0]   head_slot;
  logic [5:0]   tail_slot;
  logic [5:0]   slot_count;
  logic [1:0]   park_row;
  logic         park_turn;
  logic         park_written;    // last row of a parked command in the port register
  logic [3:0]   park_count;      // parks decided at C5 and not yet in staging
  logic [5:0]   read_slot;       // slot whose rows are being read
  logic [1:0]   read_row_index;  // next row of read_slot to read
  logic [1:0]   read_cmds;       // commands with a row read and not yet popped
  logic [2:0]   rows_held;       // rows read and not yet popped, at most six
  logic         port_read;       // port register holds a read
  logic         sram_read;       // SRAM output holds a fresh read
  logic [1:0]   sram_row;
  logic [3:0]   row_full;
  logic [1:0]   skid_full;
  logic [127:0] read_row [4];
  logic [127:0] stage_rdata;

  // SEQUENCER REGISTER
  logic       seq_from_msg;
  logic       seq_free;
  logic [2:0] lane_ops;     // operations between C1 and the C5 result
  logic       lane_clear;
  logic       dir_run;      // register and lane hold nothing but DIR_CMD ranges

  assign seq_free = !seq_valid || seq_ready;

  // An operation is loaded only once the one before it has passed C5, so the lane holds
  // one at a time. The ranges of one DIR_CMD follow each other in consecutive slots.
  assign lane_clear = !seq_valid && ((lane_ops == 3'd0) || ((lane_ops == 3'd1) && c5_op_valid));

  // PEER-IN MESSAGES
  logic msg_new;
  logic msg_is_ack;
  logic ack_match;
  logic msg_drop;
  logic msg_want;
  logic load_msg;

  assign msg_new    = pin_msg_valid && !(seq_valid && seq_from_msg);
  assign msg_is_ack = (pin_msg_kind == KIND_ACK);
  assign ack_match  = (state == MIG_WAIT_ACK) && (pin_msg_range == mig_range) &&
                      (pin_msg_epoch == mig_epoch);
  assign msg_drop   = msg_new && msg_is_ack && !ack_match;
  assign msg_want   = msg_new && (!msg_is_ack || ack_match);
  assign load_msg   = lane_clear && msg_want;

  // The message leaves the peer-in head only once its operation is in C1, so no
  // later peer-in command can enter the lane ahead of it.
  assign pin_msg_ready = msg_drop || (seq_valid && seq_ready && seq_from_msg);

  // SEQUENCER OPERATION SOURCES
  logic        fsm_want;
  logic [2:0]  fsm_op;
  logic        load_fsm;
  logic [11:0] dir_issue_left;
  logic [11:0] dir_result_left;
  logic [1:0]  dir_op;
  logic [10:0] dir_range;
  logic        dir_owner;
  logic [15:0] dir_epoch;
  logic        load_dir;

  always_comb begin
    fsm_want = 1'b0;
    fsm_op   = OP_MIG_START;
    case (state)
      MIG_START_REQ: begin
        fsm_want = partner_up;
      end
      MIG_FENCE: begin
        fsm_want = partner_up;
        fsm_op   = OP_SHIP;
      end
      MIG_ABORT_REQ: begin
        fsm_want = 1'b1;
        fsm_op   = OP_ABORT;
      end
      default: begin
      end
    endcase
  end

  assign load_fsm = lane_clear && !msg_want && fsm_want;
  assign load_dir = (lane_clear || (seq_free && dir_run)) && !msg_want && !fsm_want &&
                    (dir_issue_left != 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid    <= 1'b0;
      seq_from_msg <= 1'b0;
    end else if (seq_free) begin
      seq_valid    <= load_msg || load_fsm || load_dir;
      seq_from_msg <= load_msg;
    end
  end

  // LANE OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ops <= 3'd0;
      dir_run  <= 1'b0;
    end else begin
      lane_ops <= lane_ops + 3'(seq_valid && seq_ready) - 3'(c5_op_valid);
      if (load_msg || load_fsm) begin
        dir_run <= 1'b0;
      end else if (load_dir) begin
        dir_run <= 1'b1;
      end
    end
  end

  logic seq_clk;

  ote_clock_gate u_seq_gate (
    .clk     (clk),
    .en      (load_msg || load_fsm || load_dir),
    .test_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (load_msg) begin
      seq_op    <= msg_is_ack ? OP_MIG_DONE : OP_CTX_INST;
      seq_range <= pin_msg_range;
      seq_epoch <= pin_msg_epoch;
      seq_owner <= msg_is_ack ? OWNER_PEER : OWNER_LOCAL;
    end else if (load_fsm) begin
      seq_op    <= fsm_op;
      seq_range <= mig_range;
      seq_epoch <= (fsm_op == OP_ABORT) ? mig_epoch - 16'd1 : mig_epoch;
      seq_owner <= OWNER_LOCAL;
    end else begin
      seq_op    <= {1'b0, dir_op};
      seq_range <= dir_range;
      seq_epoch <= dir_epoch;
      seq_owner <= dir_owner;
    end
  end

  // LOOP RESULTS
  logic start_result;
  logic start_refused;
  logic drain_hit;
  logic start_ok;

  assign start_result  = c5_op_valid && (c5_op == OP_MIG_START) && (state == MIG_START_WAIT);
  assign start_refused = start_result && c5_op_refused;
  assign drain_hit     = drain_done && (drain_range == mig_range);
  assign start_ok      = mig_start_valid && (state == MIG_IDLE) && partner_up;

  // UNCORRECTABLE ENTRY
  // A drain ends only through a completion that decrements the entry to zero, and a result that
  // meets an uncorrectable word of the range decrements nothing, so the drain is aborted. Either
  // lane can meet the word, both in one cycle, and each result names its own range. Before the
  // start result no such hit can pass the start: only an install writes an uncorrectable word
  // again, so the start operation behind the hit meets the word too and is refused.
  logic unc_hit;

  assign unc_hit = (ecc_uncorrectable[0] && (c5_op_range == mig_range)) ||
                   (ecc_uncorrectable[1] && (k5_range == mig_range));

  // STAGING DONE CONDITIONS
  logic staging_idle;
  logic finish_done;
  logic replay_done;

  // A park is counted from its C5 decision until its last row is in the SRAM, so
  // done and the end of a replay cannot pass one that is between the payload queue
  // and staging. Every read is of a counted slot, so none is in flight once
  // slot_count is zero.
  assign park_count   = pq_park_count + 4'(park_written);
  assign staging_idle = (slot_count == 6'd0) && (park_count == 4'd0) && loop_settled;
  assign finish_done  = staging_idle && (park_row == 2'd0);
  assign replay_done  = staging_idle;

  // HEADER INTERLOCK
  // The header waits while an acknowledgment decided here is still unsent, because
  // it would overtake it on the link. Every entry of the payload queue that is not
  // a command is a context install, from C1 until it leaves.
  logic ack_pending;
  logic header_valid;
  logic header_take;

  assign ack_pending  = ack_held || (pq_count != pq_cmd_count);
  assign header_valid = (state == MIG_SHIP) && row_full[0] && !ack_pending;
  assign header_take  = header_valid && ship_ready;

  // RANGE RETURNED DURING THE FLUSH
  // A context header for the range still being flushed installs it here, so the
  // commands left in staging are replayed into the lane behind the install.
  logic flush_end;
  logic returned;

  assign flush_end = (state == MIG_FINISH) && load_msg && !msg_is_ack && (pin_msg_range == mig_range);

  // MIGRATION STATE
  always_comb begin
    state_next = state;
    case (state)
      MIG_IDLE: begin
        if (start_ok) begin
          state_next = MIG_START_REQ;
        end
      end
      MIG_START_REQ: begin
        if (!partner_up) begin
          state_next = MIG_IDLE;
        end else if (load_fsm) begin
          state_next = MIG_START_WAIT;
        end
      end
      MIG_START_WAIT: begin
        if (start_refused) begin
          state_next = MIG_IDLE;
        end else if (start_result && !partner_up) begin
          state_next = MIG_ABORT_REQ;
        end else if (start_result && drain_hit) begin
          state_next = MIG_FENCE;
        end else if (start_result) begin
          state_next = MIG_DRAIN;
        end
      end
      MIG_DRAIN: begin
        if (!partner_up || unc_hit) begin
          state_next = MIG_ABORT_REQ;
        end else if (drain_hit) begin
          state_next = MIG_FENCE;
        end
      end
      MIG_FENCE: begin
        if (!partner_up) begin
          state_next = MIG_ABORT_REQ;
        end else if (load_fsm) begin
          state_next = MIG_SHIP;
        end
      end
      MIG_SHIP: begin
        if (!partner_up) begin
          state_next = MIG_ABORT_REQ;
        end else if (header_take) begin
          state_next = MIG_WAIT_ACK;
        end
      end
      MIG_WAIT_ACK: begin
        if (load_msg && msg_is_ack) begin
          state_next = MIG_FINISH;
        end else if (!partner_up) begin
          state_next = MIG_ABORT_REQ;
        end
      end
      MIG_FINISH: begin
        if (finish_done) begin
          state_next = MIG_IDLE;
        end else if (flush_end) begin
          state_next = MIG_REPLAY;
        end else if (!partner_up) begin
          state_next = MIG_REPLAY;
        end
      end
      MIG_ABORT_REQ: begin
        if (load_fsm) begin
          state_next = MIG_REPLAY;
        end
      end
      MIG_REPLAY: begin
        if (replay_done) begin
          state_next = MIG_IDLE;
        end
      end
      default: begin
        state_next = MIG_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= MIG_IDLE;
      loop_settled <= 1'b1;
      returned     <= 1'b0;
    end else begin
      state <= state_next;
      if (flush_end) begin
        returned <= 1'b1;
      end else if (state_next == MIG_IDLE) begin
        returned <= 1'b0;
      end
      if ((load_msg && msg_is_ack) || (load_fsm && (fsm_op == OP_ABORT))) begin
        loop_settled <= 1'b0;
      end else if (c5_op_valid && ((c5_op == OP_MIG_DONE) || (c5_op == OP_ABORT))) begin
        loop_settled <= 1'b1;
      end
    end
  end

  logic range_clk;
  logic epoch_clk;

  ote_clock_gate u_range_gate (
    .clk     (clk),
    .en      (start_ok),
    .test_en (scan_en),
    .gclk    (range_clk)
  );

  ote_clock_gate u_epoch_gate (
    .clk     (clk),
    .en      (start_result),
    .test_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge range_clk) begin
    mig_range <= mig_start_range;
  end

  always_ff @(posedge epoch_clk) begin
    mig_epoch <= c5_op_entry[ENT_EPOCH_LSB +: EPOCH_W] + 16'd1;
  end

  // STAGING PORT
  // Every access goes through the port register beside the macro and reaches the SRAM
  // a cycle after it wins the port, reads and writes alike, so they keep their order.
  logic        cmd_mode;
  logic        read_mode;
  logic        read_flush;
  logic        want_header;
  logic        want_command;
  logic        row_request;
  logic        header_write;
  logic        park_request;
  logic        read_request;
  logic        park_go;
  logic        read_go;
  logic        slot_pop;
  logic        ship_pop;
  logic        park_commit;
  logic        accept_parks;
  logic        command_ready;
  logic [5:0]  slot_count_next;
  logic [6:0]  full_count;

  assign cmd_mode   = (state == MIG_WAIT_ACK) || (state == MIG_FINISH) || (state == MIG_REPLAY);
  assign read_mode  = (state == MIG_SHIP) || cmd_mode;
  assign read_flush = !read_mode;

  // Reads run ahead of the link by up to six rows: the four of the command in the read
  // buffer and the first two of the next, which wait in the skid rows.
  assign want_header  = (state == MIG_SHIP) && (rows_held == 3'd0);
  assign want_command = cmd_mode && (read_row_index == 2'd0) && (slot_count > 6'(read_cmds));
  assign row_request  = cmd_mode && (read_row_index != 2'd0) && (rows_held != 3'd6);

  assign header_write = start_result && !c5_op_refused;
  assign park_request = park_valid && !park_full;
  assign read_request = want_header || want_command || row_request;
  assign park_go      = park_request && !header_write && (!read_request || park_turn);
  assign read_go      = read_request && !header_write && !park_go;
  assign park_commit  = park_go && (park_row == 2'd3);
  assign park_ready   = park_commit;

  logic         stage_ce;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;

  always_comb begin
    stage_ce    = header_write || park_go || read_go;
    stage_we    = header_write || park_go;
    stage_addr  = {read_slot, read_row_index};
    stage_wdata = park_data[park_row*128 +: 128];
    if (header_write) begin
      stage_addr  = {HEADER_SLOT, 2'd0};
      stage_wdata = {85'd0, c5_op_entry, mig_range};
    end else if (park_go) begin
      stage_addr = {tail_slot, park_row};
    end else if (want_header) begin
      stage_addr = {HEADER_SLOT, 2'd0};
    end
  end

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [127:0] port_wdata;
  logic         port_clk;

  // A read still in the port register when the sequencer leaves shipping and replay
  // is dropped here, and one in the SRAM output is dropped with the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce   <= 1'b0;
      port_read <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      port_ce   <= stage_ce;
      port_read <= read_go;
      sram_read <= port_read && !read_flush;
    end
  end

  ote_clock_gate u_port_gate (
    .clk     (clk),
    .en      (stage_ce),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_we    <= stage_we;
    port_addr  <= stage_addr;
    port_wdata <= stage_wdata;
  end

  always_ff @(posedge clk) begin
    sram_row <= port_addr[1:0];
  end

  ote_sram_256x128 u_stage (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (stage_rdata)
  );

  // STAGING SLOTS
  always_comb begin
    accept_parks = 1'b0;
    case (state_next)
      MIG_DRAIN, MIG_FENCE, MIG_SHIP, MIG_WAIT_ACK, MIG_FINISH: accept_parks = 1'b1;
      default: accept_parks = 1'b0;
    endcase
  end

  // A slot counts once its last row is written. The full test adds the park whose
  // last row is in the port register, so the exit never hands staging a 64th command.
  assign slot_count_next = slot_count + 6'(park_written) - 6'(slot_pop);

  // The full test leaves out a replay pop, because parks are refused all through a
  // replay. This keeps the lane's ready off the path into park_full.
  assign full_count = {1'b0, slot_count} + 7'(park_written) - 7'(ship_pop) + 7'(park_commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot    <= 6'd0;
      tail_slot    <= 6'd0;
      slot_count   <= 6'd0;
      park_row     <= 2'd0;
      park_turn    <= 1'b0;
      park_full    <= 1'b1;
      park_written <= 1'b0;
    end else begin
      if (park_commit) begin
        tail_slot <= (tail_slot == LAST_SLOT) ? 6'd0 : tail_slot + 6'd1;
      end
      if (slot_pop) begin
        head_slot <= (head_slot == LAST_SLOT) ? 6'd0 : head_slot + 6'd1;
      end
      slot_count   <= slot_count_next;
      park_written <= park_commit;

      // A park cut short by an abort is dropped, and the payload queue retries it.
      if (!park_request || !accept_parks) begin
        park_row <= 2'd0;
      end else if (park_go) begin
        park_row <= park_row + 2'd1;
      end

      if (park_request && read_request && !header_write) begin
        park_turn <= !park_turn;
      end

      park_full <= !accept_parks || (full_count >= 7'(STAGE_SLOTS));
    end
  end

  // STAGING READS
  // Rows are read in slot order, one a cycle when the port is free. A flush on leaving
  // shipping and replay restarts the reads at the head slot.
  logic command_read;

  assign command_read = read_go && !want_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot      <= 6'd0;
      read_row_index <= 2'd0;
      read_cmds      <= 2'd0;
      rows_held      <= 3'd0;
    end else if (read_flush) begin
      read_slot      <= head_slot;
      read_row_index <= 2'd0;
      read_cmds      <= 2'd0;
      rows_held      <= 3'd0;
    end else begin
      if (command_read) begin
        read_row_index <= read_row_index + 2'd1;
      end
      if (command_read && (read_row_index == 2'd3)) begin
        read_slot <= (read_slot == LAST_SLOT) ? 6'd0 : read_slot + 6'd1;
      end
      read_cmds <= read_cmds + 2'(want_command && read_go) - 2'(slot_pop);
      rows_held <= rows_held + 3'(read_go) - (slot_pop ? 3'd4 : 3'd0) - 3'(header_take);
    end
  end

  // READ BUFFER
  // The buffer sits before the ship select of the peer transmitter, at the far end of
  // the read wires from the south macro row. Row r of a message lands in read_row[r].
  // Rows 0 and 1 of the next command land in the skid rows while the buffer still holds
  // the current one, and move up once it is popped. Rows 2 and 3 are read only after
  // that pop, so they always find their buffer row free.
  logic [3:0] row_arrive;
  logic [3:0] row_load;
  logic [1:0] skid_load;
  logic [1:0] skid_move;

  for (genvar i = 0; i < 4; i++) begin : g_read_row
    logic         row_clk;
    logic [127:0] row_source;
    logic [127:0] row_q;

    assign row_arrive[i] = sram_read && (sram_row == 2'(i));

    if (i < 2) begin : g_skid
      logic         skid_clk;
      logic [127:0] skid_q;

      assign skid_load[i] = row_arrive[i] && row_full[i];
      assign skid_move[i] = skid_full[i] && !row_full[i];
      assign row_load[i]  = (row_arrive[i] && !row_full[i]) || skid_move[i];
      assign row_source   = skid_full[i] ? skid_q : stage_rdata;

      ote_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load[i]),
        .test_en (scan_en),
        .gclk    (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_q <= stage_rdata;
      end
    end else begin : g_direct
      assign row_load[i] = row_arrive[i];
      assign row_source  = stage_rdata;
    end

    ote_clock_gate u_row_gate (
      .clk     (clk),
      .en      (row_load[i]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_source;
    end

    assign read_row[i] = row_q;
  end

  // A pop clears the buffer, including a row 3 that lands on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full  <= 4'd0;
      skid_full <= 2'd0;
    end else if (read_flush) begin
      row_full  <= 4'd0;
      skid_full <= 2'd0;
    end else begin
      row_full  <= (slot_pop || header_take) ? 4'd0 : (row_full | row_load);
      skid_full <= (skid_full & ~skid_move) | skid_load;
    end
  end

  // A command may go to the link while its row 3 is still landing, because the link
  // register takes rows 2 and 3 a cycle after rows 0 and 1. A replay hands C1 all four
  // rows at once and waits for them.
  logic row3_ready;

  assign row3_ready    = row_full[3] || (row_arrive[3] && !ship_replay);
  assign command_ready = (row_full[2:0] == 3'b111) && row3_ready;

  assign ship_pop    = command_ready && ship_ready;
  assign slot_pop    = ship_pop || (command_ready && rpl_taken);
  assign ship_valid  = header_valid || command_ready;
  assign ship_header = (state == MIG_SHIP);
  assign ship_replay = (state == MIG_REPLAY);
  assign ship_epoch  = mig_epoch;
  assign ship_data   = {read_row[3], read_row[2], read_row[1], read_row[0]};

  // DIRECTORY OPERATIONS FROM REGISTERS
  logic dir_accept;
  logic dir_result;

  assign dir_accept = dir_cmd_valid && !dir_busy &&
                      ((dir_cmd_op == OP_INSTALL[1:0]) || (dir_cmd_op == OP_READ[1:0]));
  assign dir_result = c5_op_valid && ((c5_op == OP_INSTALL) || (c5_op == OP_READ));
  assign dir_busy   = (dir_result_left != 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_issue_left  <= 12'd0;
      dir_result_left <= 12'd0;
    end else if (dir_accept) begin
      dir_issue_left  <= {1'b0, dir_cmd_count} + 12'd1;
      dir_result_left <= {1'b0, dir_cmd_count} + 12'd1;
    end else begin
      dir_issue_left  <= dir_issue_left - 12'(load_dir);
      dir_result_left <= dir_result_left - 12'(dir_result);
    end
  end

  logic dir_clk;
  logic dir_range_clk;

  ote_clock_gate u_dir_gate (
    .clk     (clk),
    .en      (dir_accept),
    .test_en (scan_en),
    .gclk    (dir_clk)
  );

  ote_clock_gate u_dir_range_gate (
    .clk     (clk),
    .en      (dir_accept || load_dir),
    .test_en (scan_en),
    .gclk    (dir_range_clk)
  );

  always_ff @(posedge dir_clk) begin
    dir_op    <= dir_cmd_op;
    dir_owner <= dir_cmd_owner;
    dir_epoch <= dir_cmd_epoch;
  end

  always_ff @(posedge dir_range_clk) begin
    dir_range <= dir_accept ? dir_cmd_range : dir_range + 11'd1;
  end

  // LINK ERRORS
  // Up to four errors can meet in one cycle and each one is counted.
  // The events are registered before the count, because the acknowledgment match
  // behind msg_drop starts at the peer-in SRAM output.
  logic [2:0]  error_step;
  logic [2:0]  error_step_q;
  logic [16:0] error_sum;

  assign error_step = 3'(pin_error[0]) + 3'(pin_error[1]) + 3'(msg_drop) + 3'(protocol_error);
  assign error_sum  = {1'b0, link_errors} + 17'(error_step_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_errors    <= 16'd0;
      error_step_q   <= 3'd0;
      irq_link_error <= 1'b0;
    end else begin
      error_step_q   <= error_step;
      link_errors    <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      irq_link_error <= (error_step != 3'd0);
    end
  end

  // MIGRATION STATUS
  logic        status_done;
  logic        status_refused;
  logic        status_aborted;
  logic [10:0] status_range;
  logic [1:0]  phase;
  logic        mig_ends_done;
  logic        mig_ends_aborted;

  // An abort is reported at the end of its replay, with the fall of mig_active, so
  // a MIG_START written on the report is not refused.
  assign mig_ends_done    = ((state == MIG_FINISH) && finish_done) ||
                            ((state == MIG_REPLAY) && returned && replay_done);
  assign mig_ends_aborted = ((state == MIG_START_REQ) && !partner_up) ||
                            ((state == MIG_REPLAY) && !returned && replay_done);

  always_comb begin
    case (state)
      MIG_FENCE, MIG_SHIP: phase = 2'd1;
      MIG_WAIT_ACK: phase = 2'd2;
      MIG_FINISH, MIG_ABORT_REQ, MIG_REPLAY: phase = 2'd3;
      default: phase = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done     <= 1'b0;
      status_refused  <= 1'b0;
      status_aborted  <= 1'b0;
      status_range    <= 11'd0;
      irq_mig_done    <= 1'b0;
      irq_mig_refused <= 1'b0;
      irq_mig_aborted <= 1'b0;
    end else begin
      irq_mig_done    <= mig_ends_done;
      irq_mig_refused <= (mig_start_valid && !start_ok) || start_refused;
      irq_mig_aborted <= mig_ends_aborted;

      if (mig_start_valid && (state == MIG_IDLE)) begin
        status_range   <= mig_start_range;
        status_done    <= 1'b0;
        status_aborted <= 1'b0;
        status_refused <= !partner_up;
      end else begin
        if (mig_ends_done) begin
          status_done <= 1'b1;
        end
        if (mig_start_valid || start_refused) begin
          status_refused <= 1'b1;
        end
        if (mig_ends_aborted) begin
          status_aborted <= 1'b1;
        end
      end
    end
  end

  assign mig_active = (state != MIG_IDLE);
  assign mig_status = {10'd0, phase, status_aborted, status_refused, status_done,
                       mig_active, 5'd0, status_range};

endmodule
