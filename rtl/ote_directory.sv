// Range directory: eight SEC-DED banks, write buffers, arbiter, completion window and update loop.
module ote_directory
  import ote_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // C3 request
  input  logic                c3_valid,
  output logic                c3_ready,
  input  logic [2:0]          c3_op,
  input  logic [RANGE_W-1:0]  c3_range,
  input  logic [1:0]          c3_src,
  input  logic [EPOCH_W-1:0]  c3_stamp,
  input  logic                c3_owner,
  input  logic                c3_nomatch,
  input  logic [PQ_W-1:0]     c3_pq_idx,

  // completion window
  input  logic                cw_valid,
  output logic                cw_ready,
  input  logic [RANGE_W-1:0]  cw_range,
  input  logic [EPOCH_W-1:0]  cw_epoch,

  input  logic                peer_partner_up,

  // ECC injection
  input  logic [63:0]         inj_mask,
  input  logic [RANGE_W-1:0]  inj_range,
  input  logic                inj_armed,
  output logic                inj_done,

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

  // status and events
  output logic                drain_done,
  output logic [RANGE_W-1:0]  drain_range,
  output logic                clear_done,
  output logic [1:0]          ecc_corrected,      // [0] command lane, [1] completion lane
  output logic [1:0]          ecc_uncorrectable,  // [0] command lane, [1] completion lane
  output logic [RANGE_W-1:0]  ecc_range,
  output logic [RANGE_W-1:0]  k5_range,           // range of the last completion-lane result
  output logic                acct_error,
  output logic                protocol_error
);

  localparam int DATA_W = ENT_COUNT_LSB + COUNT_W;  // owner, state, epoch and count

  // A buffered copy or no read carries the check of a clean word: no parity error, syndrome 0.
  localparam logic [16:0] CHECK_CLEAN = {1'b0, 8'd1, 8'd1};

  // bank ports
  logic [DIR_BANKS-1:0] bank_ce;
  logic [DIR_BANKS-1:0] bank_we;
  logic [7:0]           bank_addr  [DIR_BANKS];
  logic [7:0]           idle_row   [DIR_BANKS];
  logic [63:0]          bank_wdata [DIR_BANKS];
  logic [63:0]          bank_rdata [DIR_BANKS];

  // write buffers
  logic [WBUF_DEPTH-1:0] wbuf_occupied [DIR_BANKS];
  logic [DIR_BANKS-1:0]  load_new;
  logic [DIR_BANKS-1:0]  load_retiring;
  logic [7:0]            lookup_row    [DIR_BANKS];
  logic [DIR_BANKS-1:0]  buffer_hit;
  logic [DATA_W-1:0]     buffer_data   [DIR_BANKS];
  logic [DIR_BANKS-1:0]  load_select;
  logic [DIR_BANKS-1:0]  load_valid;
  logic [7:0]            load_row      [DIR_BANKS];
  logic [DATA_W-1:0]     load_data     [DIR_BANKS];
  logic [DIR_BANKS-1:0]  retire_enable;
  logic [DIR_BANKS-1:0]  retire_valid;
  logic [7:0]            retire_row    [DIR_BANKS];
  logic [DATA_W-1:0]     retire_data   [DIR_BANKS];
  logic [DIR_BANKS-1:0]  inject_ready;
  logic [DIR_BANKS-1:0]  inject;

  // arbiter
  logic                 clearing;
  logic [7:0]           clear_row;
  logic [DIR_BANKS-1:0] read4_banks;   // banks read by the requests now in C4 and K4
  logic [DIR_BANKS-1:0] refuse;        // registered, for the requests now at C3
  logic [DIR_BANKS-1:0] blocked;       // refused or still clearing
  logic [DIR_BANKS-1:0] refuse_next;
  logic [DIR_BANKS-1:0] c3_bank;
  logic [DIR_BANKS-1:0] c3_read_banks;
  logic                 c3_take;
  logic                 k3_valid;
  logic [RANGE_W-1:0]   k3_range;
  logic [EPOCH_W-1:0]   k3_epoch;
  logic [DIR_BANKS-1:0] k3_read_banks;
  logic [7:0]           k3_rows [DIR_BANKS];
  logic [DIR_BANKS-1:0] read_banks;

  // C4 stage
  logic                 cmd4_valid;
  logic                 cmd4_read;
  logic [2:0]           cmd4_op;
  logic [1:0]           cmd4_src;
  logic [EPOCH_W-1:0]   cmd4_stamp;
  logic                 cmd4_owner;
  logic                 cmd4_nomatch;
  logic [PQ_W-1:0]      cmd4_pq_idx;
  logic [RANGE_W-1:0]   cmd4_range;
  logic                 cpl4_valid;
  logic [RANGE_W-1:0]   cpl4_range;
  logic [EPOCH_W-1:0]   cpl4_epoch;
  logic [DIR_BANKS-1:0] cmd4_banks;    // bank read by the command lane, one-hot
  logic [DIR_BANKS-1:0] cpl4_banks;
  logic [63:0]          cmd4_word;
  logic [63:0]          cpl4_word;
  logic                 cmd4_hit;
  logic                 cpl4_hit;
  logic [DATA_W-1:0]    cmd4_buffered;
  logic [DATA_W-1:0]    cpl4_buffered;
  logic [16:0]          cmd4_check;    // parity error, syndrome high and low halves one-hot
  logic [16:0]          cpl4_check;

  // C5 stage
  logic                 cmd5_valid;
  logic [DIR_BANKS-1:0] cmd5_banks;
  logic [DIR_BANKS-1:0] cpl5_banks;
  logic [2:0]           cmd5_op;
  logic [1:0]           cmd5_src;
  logic [EPOCH_W-1:0]   cmd5_stamp;
  logic                 cmd5_owner;
  logic                 cmd5_nomatch;
  logic [PQ_W-1:0]      cmd5_pq_idx;
  logic [RANGE_W-1:0]   cmd5_range;
  logic [DATA_W-1:0]    cmd5_entry;
  logic [16:0]          cmd5_check;
  logic                 cpl5_valid;
  logic [RANGE_W-1:0]   cpl5_range;
  logic [EPOCH_W-1:0]   cpl5_epoch;
  logic [DATA_W-1:0]    cpl5_entry;
  logic [16:0]          cpl5_check;
  logic                 cmd_write;
  logic [DATA_W-1:0]    cmd_write_data;
  logic                 cpl_write;
  logic [DATA_W-1:0]    cpl_write_data;

  // CLEAR AFTER RESET
  assign clearing = !clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hff) begin
        clear_done <= 1'b1;
      end
    end
  end

  // C3 GRANT
  always_comb begin
    c3_bank = '0;
    c3_bank[c3_range[2:0]] = 1'b1;
  end

  assign c3_ready      = clear_done && (c3_nomatch || !refuse[c3_range[2:0]]);
  assign c3_take       = c3_valid && c3_ready;
  assign c3_read_banks = c3_bank & ~refuse & {DIR_BANKS{c3_valid && !c3_nomatch && clear_done}};

  // K3 GRANT
  ote_cpl_window u_cpl_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_range     (cw_range),
    .cw_epoch     (cw_epoch),
    .bank_blocked (blocked),
    .claim_valid  (c3_valid && !c3_nomatch),
    .claim_bank   (c3_range[2:0]),
    .grant_valid  (k3_valid),
    .grant_range  (k3_range),
    .grant_epoch  (k3_epoch),
    .grant_banks  (k3_read_banks),
    .bank_rows    (k3_rows)
  );

  assign read_banks = c3_read_banks | k3_read_banks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd4_banks <= '0;
      cpl4_banks <= '0;
    end else begin
      cmd4_banks <= c3_read_banks;
      cpl4_banks <= k3_read_banks;
    end
  end

  assign read4_banks = cmd4_banks | cpl4_banks;

  // BANK REFUSAL
  // A read is refused when the buffer, with the writes still to come from C4 and C5, could not
  // take one more, so that bank retires in that cycle instead. The flag is registered: the four
  // outcomes of the next count are formed from the cycle start, and the grant and the loop's load
  // only pick one at the end.
  always_comb begin
    for (int b = 0; b < DIR_BANKS; b++) begin
      logic [2:0] held;
      logic [2:0] kept;
      held = 3'(wbuf_occupied[b][0]) + 3'(wbuf_occupied[b][1]) + 3'(wbuf_occupied[b][2])
           + 3'(wbuf_occupied[b][3]) + 3'(read4_banks[b]);
      kept = held - 3'(|wbuf_occupied[b]);
      if (read_banks[b]) begin
        refuse_next[b] = load_new[b] ? held >= 3'd2 : held >= 3'd3;
      end else begin
        refuse_next[b] = (load_new[b] || load_retiring[b]) ? kept >= 3'd3 : kept >= 3'd4;
      end
    end
  end

  // A copy with the clear folded in is kept for the window, so that its candidates do not wait
  // for clear_done to fan out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse  <= '0;
      blocked <= '1;
    end else begin
      refuse  <= refuse_next;
      blocked <= refuse_next | {DIR_BANKS{clearing && clear_row != 8'hff}};
    end
  end

  // BANKS AND WRITE BUFFERS
  for (genvar b = 0; b < DIR_BANKS; b++) begin : gen_bank
    logic [63:0] retire_word;

    assign lookup_row[b] = cmd4_banks[b] ? cmd4_range[RANGE_W-1:3] : cpl4_range[RANGE_W-1:3];

    assign load_select[b] = cmd5_banks[b] || cpl5_banks[b];
    assign load_valid[b]  = cmd5_banks[b] ? cmd_write : cpl5_banks[b] && cpl_write;
    assign load_row[b]    = cmd5_banks[b] ? cmd5_range[RANGE_W-1:3] : cpl5_range[RANGE_W-1:3];
    assign load_data[b]   = cmd5_banks[b] ? cmd_write_data : cpl_write_data;

    assign retire_enable[b] = clear_done && !read_banks[b];

    ote_dir_wbuf #(
      .DATA_W (DATA_W)
    ) u_wbuf (
      .clk           (clk),
      .rst_n         (rst_n),
      .lookup_row    (lookup_row[b]),
      .read_hit      (buffer_hit[b]),
      .read_data     (buffer_data[b]),
      .load_select   (load_select[b]),
      .load_valid    (load_valid[b]),
      .load_row      (load_row[b]),
      .load_data     (load_data[b]),
      .load_new      (load_new[b]),
      .load_retiring (load_retiring[b]),
      .retire_enable (retire_enable[b]),
      .retire_valid  (retire_valid[b]),
      .retire_row    (retire_row[b]),
      .retire_data   (retire_data[b]),
      .occupied      (wbuf_occupied[b])
    );

    ote_secded_enc u_enc (
      .data      ({{(57 - DATA_W){1'b0}}, retire_data[b]}),
      .code_word (retire_word)
    );

    // The injection is held off in the cycle of inj_done, while the register still shows it armed.
    // The mask goes on the write data whether or not the bank is read, so that the data does not
    // wait for the grant. Only a real retire counts as done.
    assign inject_ready[b] = retire_valid[b] && inj_armed && !inj_done
                          && inj_range[2:0] == 3'(b) && inj_range[RANGE_W-1:3] == retire_row[b];
    assign inject[b]       = inject_ready[b] && retire_enable[b];

    assign bank_ce[b]    = clearing || read_banks[b] || (retire_enable[b] && retire_valid[b]);
    assign bank_we[b]    = !read_banks[b];
    assign bank_wdata[b] = retire_word ^ (inj_mask & {64{inject_ready[b]}});
    // The clear and retire rows come from registers, so they are merged ahead of the grant.
    assign idle_row[b]   = clearing ? clear_row : retire_row[b];
    assign bank_addr[b]  = c3_read_banks[b] ? c3_range[RANGE_W-1:3]
                         : k3_read_banks[b] ? k3_rows[b]
                         : idle_row[b];
  end

  ote_sram_256x64 u_dir_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  ote_sram_256x64 u_dir_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  ote_sram_256x64 u_dir_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  ote_sram_256x64 u_dir_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  ote_sram_256x64 u_dir_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  ote_sram_256x64 u_dir_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  ote_sram_256x64 u_dir_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  ote_sram_256x64 u_dir_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_done <= 1'b0;
    end else begin
      inj_done <= |inject;
    end
  end

  // C4 STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd4_valid <= 1'b0;
      cmd4_read  <= 1'b0;
      cpl4_valid <= 1'b0;
    end else begin
      cmd4_valid <= c3_take;
      cmd4_read  <= c3_take && !c3_nomatch;
      cpl4_valid <= k3_valid;
    end
  end

  // These load without the grant to keep c3_ready off their enables. cmd4_valid and cpl4_valid
  // qualify every reader.
  always_ff @(posedge clk) begin
    if (c3_valid) begin
      cmd4_op      <= c3_op;
      cmd4_src     <= c3_src;
      cmd4_stamp   <= c3_stamp;
      cmd4_owner   <= c3_owner;
      cmd4_nomatch <= c3_nomatch;
      cmd4_pq_idx  <= c3_pq_idx;
      cmd4_range   <= c3_range;
    end
    cpl4_range <= k3_range;
    cpl4_epoch <= k3_epoch;
  end

  // C4 READ
  always_comb begin
    cmd4_word     = '0;
    cpl4_word     = '0;
    cmd4_hit      = 1'b0;
    cpl4_hit      = 1'b0;
    cmd4_buffered = '0;
    cpl4_buffered = '0;
    for (int b = 0; b < DIR_BANKS; b++) begin
      cmd4_word     = cmd4_word | (bank_rdata[b] & {64{cmd4_banks[b]}});
      cpl4_word     = cpl4_word | (bank_rdata[b] & {64{cpl4_banks[b]}});
      cmd4_hit      = cmd4_hit | (buffer_hit[b] && cmd4_banks[b]);
      cpl4_hit      = cpl4_hit | (buffer_hit[b] && cpl4_banks[b]);
      cmd4_buffered = cmd4_buffered | (buffer_data[b] & {DATA_W{cmd4_banks[b]}});
      cpl4_buffered = cpl4_buffered | (buffer_data[b] & {DATA_W{cpl4_banks[b]}});
    end
  end

  // SYNDROME
  // The check is registered with the raw word and the loop applies the correction.
  ote_secded_dec u_cmd_dec (
    .code_word     (cmd4_word),
    .syndrome_low  (cmd4_check[7:0]),
    .syndrome_high (cmd4_check[15:8]),
    .parity_error  (cmd4_check[16])
  );

  ote_secded_dec u_cpl_dec (
    .code_word     (cpl4_word),
    .syndrome_low  (cpl4_check[7:0]),
    .syndrome_high (cpl4_check[15:8]),
    .parity_error  (cpl4_check[16])
  );

  // C5 STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd5_valid <= 1'b0;
      cmd5_banks <= '0;
      cmd5_check <= CHECK_CLEAN;
      cpl5_valid <= 1'b0;
      cpl5_banks <= '0;
      cpl5_check <= CHECK_CLEAN;
    end else begin
      cmd5_valid <= cmd4_valid;
      cmd5_banks <= cmd4_banks;
      cmd5_check <= (cmd4_read && !cmd4_hit) ? cmd4_check : CHECK_CLEAN;
      cpl5_valid <= cpl4_valid;
      cpl5_banks <= cpl4_banks;
      cpl5_check <= (cpl4_valid && !cpl4_hit) ? cpl4_check : CHECK_CLEAN;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd4_valid) begin
      cmd5_op      <= cmd4_op;
      cmd5_src     <= cmd4_src;
      cmd5_stamp   <= cmd4_stamp;
      cmd5_owner   <= cmd4_owner;
      cmd5_nomatch <= cmd4_nomatch;
      cmd5_pq_idx  <= cmd4_pq_idx;
      cmd5_range   <= cmd4_range;
      cmd5_entry   <= cmd4_hit ? cmd4_buffered : cmd4_word[DATA_W-1:0];
    end
    if (cpl4_valid) begin
      cpl5_range <= cpl4_range;
      cpl5_epoch <= cpl4_epoch;
      cpl5_entry <= cpl4_hit ? cpl4_buffered : cpl4_word[DATA_W-1:0];
    end
  end

  // UPDATE LOOP
  ote_dir_loop #(
    .DATA_W (DATA_W)
  ) u_loop (
    .clk                 (clk),
    .rst_n               (rst_n),
    .peer_partner_up     (peer_partner_up),
    .cmd_valid           (cmd5_valid),
    .cmd_op              (cmd5_op),
    .cmd_src             (cmd5_src),
    .cmd_stamp           (cmd5_stamp),
    .cmd_owner           (cmd5_owner),
    .cmd_nomatch         (cmd5_nomatch),
    .cmd_pq_idx          (cmd5_pq_idx),
    .cmd_range           (cmd5_range),
    .cmd_next_range      (cmd4_range),
    .cmd_entry           (cmd5_entry),
    .cmd_check           (cmd5_check),
    .cpl_valid           (cpl5_valid),
    .cpl_range           (cpl5_range),
    .cpl_next_range      (cpl4_range),
    .cpl_epoch           (cpl5_epoch),
    .cpl_entry           (cpl5_entry),
    .cpl_check           (cpl5_check),
    .cmd_write           (cmd_write),
    .cmd_write_data      (cmd_write_data),
    .cpl_write           (cpl_write),
    .cpl_write_data      (cpl_write_data),
    .c5_dec_valid        (c5_dec_valid),
    .c5_dec_pq_idx       (c5_dec_pq_idx),
    .c5_dec_action       (c5_dec_action),
    .c5_dec_status       (c5_dec_status),
    .c5_dec_counted      (c5_dec_counted),
    .c5_dec_drop         (c5_dec_drop),
    .c5_dec_range        (c5_dec_range),
    .c5_dec_epoch        (c5_dec_epoch),
    .c5_op_valid         (c5_op_valid),
    .c5_op               (c5_op),
    .c5_op_range         (c5_op_range),
    .c5_op_entry         (c5_op_entry),
    .c5_op_uncorrectable (c5_op_uncorrectable),
    .c5_op_refused       (c5_op_refused),
    .drain_done          (drain_done),
    .drain_range         (drain_range),
    .acct_error          (acct_error),
    .protocol_error      (protocol_error),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_range           (ecc_range),
    .k5_range            (k5_range)
  );

endmodule
