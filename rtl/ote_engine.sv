// Command and completion lanes, directory, exits, peer link and migration.
module ote_engine
  import ote_pkg::*;
#(
  parameter int TAGS  = 1024,
  parameter int TAG_W = $clog2(TAGS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               core_rst_n,   // raw pin, closes the ready and link outputs
  input  logic               scan_en,

  // INGRESS
  input  logic               ing_valid,
  output logic               ing_ready,
  input  logic [511:0]       ing_data,

  // DISPATCH
  output logic               dsp_valid,
  input  logic               dsp_ready,
  output logic [511:0]       dsp_data,
  output logic [TAG_W-1:0]   dsp_tag,
  output logic [1:0]         dsp_status,

  // COMPLETION
  input  logic               cpl_valid,
  output logic               cpl_ready,
  input  logic [63:0]        cpl_data,

  // PEER LINK
  output logic               peer_tx_valid,
  output logic [1:0]         peer_tx_kind,
  output logic [15:0]        peer_tx_epoch,
  output logic [255:0]       peer_tx_data,
  input  logic               peer_tx_credit,
  input  logic               peer_rx_valid,
  input  logic [1:0]         peer_rx_kind,
  input  logic [15:0]        peer_rx_epoch,
  input  logic [255:0]       peer_rx_data,
  output logic               peer_rx_credit,
  output logic               peer_link_up,
  input  logic               peer_partner_up,

  // CONTROL AND NAMESPACE TABLE
  input  logic               enable,
  input  logic               ns_wr,
  input  logic [4:0]         ns_wr_idx,
  input  logic [1:0]         ns_wr_word,
  input  logic [31:0]        ns_wr_data,
  input  logic [4:0]         ns_rd_idx,
  input  logic [1:0]         ns_rd_word,
  output logic [31:0]        ns_rd_data,

  // ECC INJECTION
  input  logic [63:0]        inj_mask,
  input  logic [10:0]        inj_range,
  input  logic               inj_armed,
  output logic               inj_done,

  // DIRECTORY OPERATIONS
  input  logic               dir_cmd_valid,
  input  logic [1:0]         dir_cmd_op,
  input  logic [10:0]        dir_cmd_range,
  input  logic [10:0]        dir_cmd_count,   // count - 1
  input  logic               dir_cmd_owner,
  input  logic [15:0]        dir_cmd_epoch,
  output logic               dir_busy,
  output logic               dir_rd_valid,
  output logic [29:0]        dir_rd_entry,
  output logic               dir_rd_uncorrectable,

  // MIGRATION
  input  logic               mig_start_valid,
  input  logic [10:0]        mig_start_range,
  output logic               mig_active,
  output logic [10:0]        mig_range,
  output logic               mig_done,
  output logic               mig_refused,
  output logic               mig_aborted,
  output logic [1:0]         mig_phase,
  output logic               evt_mig_done,
  output logic               evt_mig_refused,
  output logic               evt_mig_aborted,

  // ERROR LOG
  input  logic               errlog_pop,
  output logic [3:0]         errlog_count,
  output logic [7:0]         errlog_overflows,
  output logic [63:0]        errlog_word,
  output logic [1:0]         errlog_info,

  // STATUS AND EVENTS
  output logic               clear_done,
  output logic [1:0]         ecc_corrected,
  output logic [1:0]         ecc_uncorrectable,
  output logic [10:0]        ecc_unc_range,
  output logic               cpl_discard,
  output logic               link_error,
  output logic [15:0]        link_errors,
  output logic [15:0]        link_malformed,
  output logic               acct_error
);

  // INGRESS C0
  logic         c0_valid;
  logic [511:0] c0_data;
  logic         c0_take;

  ote_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .enable     (enable),
    .clear_done (clear_done),
    .scan_en    (scan_en),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .c0_valid   (c0_valid),
    .c0_data    (c0_data),
    .c0_take    (c0_take)
  );

  // NAMESPACE MAP
  logic               ns_load;
  logic [31:0]        ns_nsid;
  logic [63:0]        ns_slba;
  logic [RANGE_W-1:0] ns_range;
  logic               ns_nomatch;

  ote_nsmap u_nsmap (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ns_wr      (ns_wr),
    .ns_wr_idx  (ns_wr_idx),
    .ns_wr_word (ns_wr_word),
    .ns_wr_data (ns_wr_data),
    .ns_rd_idx  (ns_rd_idx),
    .ns_rd_word (ns_rd_word),
    .ns_rd_data (ns_rd_data),
    .c1_load    (ns_load),
    .c1_nsid    (ns_nsid),
    .c1_slba    (ns_slba),
    .c2_range   (ns_range),
    .c2_nomatch (ns_nomatch)
  );

  // COMMAND LANE
  logic               partner_up;
  logic               seq_valid;
  logic               seq_ready;
  logic [2:0]         seq_op;
  logic [RANGE_W-1:0] seq_range;
  logic [EPOCH_W-1:0] seq_epoch;
  logic               seq_owner;
  logic               pin_valid;
  logic               pin_ready;
  logic [511:0]       pin_data;
  logic [EPOCH_W-1:0] pin_stamp;
  logic               rei_valid;
  logic               rei_ready;
  logic [511:0]       rei_data;
  logic [3:0]         pq_count;
  logic [3:0]         pq_cmd_count;
  logic [3:0]         pq_park_count;
  logic [TAG_W:0]     tag_free_count;
  logic [6:0]         fwd_space;
  logic               pq_alloc;
  logic               pq_alloc_cmd;
  logic [511:0]       pq_alloc_data;
  logic [PQ_W-1:0]    pq_alloc_idx;
  logic               c3_valid;
  logic               c3_ready;
  logic [2:0]         c3_op;
  logic [RANGE_W-1:0] c3_range;
  logic [1:0]         c3_src;
  logic [EPOCH_W-1:0] c3_stamp;
  logic               c3_owner;
  logic               c3_nomatch;
  logic [PQ_W-1:0]    c3_pq_idx;

  ote_cmd_lane #(
    .TAGS  (TAGS),
    .TAG_W (TAG_W)
  ) u_cmd_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .partner_up     (partner_up),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_op         (seq_op),
    .seq_range      (seq_range),
    .seq_epoch      (seq_epoch),
    .seq_owner      (seq_owner),
    .pin_valid      (pin_valid),
    .pin_ready      (pin_ready),
    .pin_data       (pin_data),
    .pin_stamp      (pin_stamp),
    .rei_valid      (rei_valid),
    .rei_ready      (rei_ready),
    .rei_data       (rei_data),
    .c0_valid       (c0_valid),
    .c0_data        (c0_data),
    .c0_take        (c0_take),
    .pq_count       (pq_count),
    .pq_cmd_count   (pq_cmd_count),
    .tag_free_count (tag_free_count),
    .fwd_free       (fwd_space),
    .pq_alloc       (pq_alloc),
    .pq_alloc_cmd   (pq_alloc_cmd),
    .pq_alloc_data  (pq_alloc_data),
    .pq_alloc_idx   (pq_alloc_idx),
    .ns_load        (ns_load),
    .ns_nsid        (ns_nsid),
    .ns_slba        (ns_slba),
    .ns_range       (ns_range),
    .ns_nomatch     (ns_nomatch),
    .c3_valid       (c3_valid),
    .c3_ready       (c3_ready),
    .c3_op          (c3_op),
    .c3_range       (c3_range),
    .c3_src         (c3_src),
    .c3_stamp       (c3_stamp),
    .c3_owner       (c3_owner),
    .c3_nomatch     (c3_nomatch),
    .c3_pq_idx      (c3_pq_idx)
  );

  // DIRECTORY
  logic               cw_valid;
  logic               cw_ready;
  logic [RANGE_W-1:0] cw_range;
  logic [EPOCH_W-1:0] cw_epoch;
  logic               c5_dec_valid;
  logic [PQ_W-1:0]    c5_dec_pq_idx;
  logic [1:0]         c5_dec_action;
  logic [1:0]         c5_dec_status;
  logic               c5_dec_counted;
  logic               c5_dec_drop;
  logic [RANGE_W-1:0] c5_dec_range;
  logic [EPOCH_W-1:0] c5_dec_epoch;
  logic               c5_op_valid;
  logic [2:0]         c5_op;
  logic [ENTRY_W-1:0] c5_op_entry;
  logic               c5_op_uncorrectable;
  logic               c5_op_refused;
  logic               drain_done;
  logic [RANGE_W-1:0] drain_range;
  logic               protocol_error;
  logic [RANGE_W-1:0] c5_op_range;
  logic [RANGE_W-1:0] k5_range;

  // The loop registers peer_partner_up itself, in step with the pin register of the
  // peer transmitter that the other units share.
  ote_directory u_directory (
    .clk                 (clk),
    .rst_n               (rst_n),
    .c3_valid            (c3_valid),
    .c3_ready            (c3_ready),
    .c3_op               (c3_op),
    .c3_range            (c3_range),
    .c3_src              (c3_src),
    .c3_stamp            (c3_stamp),
    .c3_owner            (c3_owner),
    .c3_nomatch          (c3_nomatch),
    .c3_pq_idx           (c3_pq_idx),
    .cw_valid            (cw_valid),
    .cw_ready            (cw_ready),
    .cw_range            (cw_range),
    .cw_epoch            (cw_epoch),
    .peer_partner_up     (peer_partner_up),
    .inj_mask            (inj_mask),
    .inj_range           (inj_range),
    .inj_armed           (inj_armed),
    .inj_done            (inj_done),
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
    .clear_done          (clear_done),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .ecc_range           (ecc_unc_range),
    .k5_range            (k5_range),
    .acct_error          (acct_error),
    .protocol_error      (protocol_error)
  );

  // DIRECTORY READ RESULT
  assign dir_rd_valid         = c5_op_valid & (c5_op == OP_READ);
  assign dir_rd_entry         = c5_op_entry[29:0];
  assign dir_rd_uncorrectable = c5_op_uncorrectable;

  // PAYLOAD QUEUE AND EXITS
  logic                tag_alloc_valid;
  logic                tag_alloc_ready;
  logic [TAG_W-1:0]    tag_alloc_tag;
  logic [RANGE_W-1:0]  tag_alloc_range;
  logic [EPOCH_W-1:0]  tag_alloc_epoch;
  logic                tag_alloc_counted;
  logic                fwd_valid;
  logic                fwd_ready;
  logic [1:0]          fwd_kind;
  logic [EPOCH_W-1:0]  fwd_epoch;
  logic [511:0]        fwd_data;
  logic                park_valid;
  logic                park_ready;
  logic                park_full;
  logic [511:0]        park_data;

  ote_payload_q #(
    .TAGS  (TAGS),
    .TAG_W (TAG_W)
  ) u_payload_q (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .partner_up        (partner_up),
    .pq_alloc          (pq_alloc),
    .pq_alloc_cmd      (pq_alloc_cmd),
    .pq_alloc_data     (pq_alloc_data),
    .pq_alloc_idx      (pq_alloc_idx),
    .pq_count          (pq_count),
    .pq_cmd_count      (pq_cmd_count),
    .pq_park_count     (pq_park_count),
    .c5_dec_valid      (c5_dec_valid),
    .c5_dec_pq_idx     (c5_dec_pq_idx),
    .c5_dec_action     (c5_dec_action),
    .c5_dec_status     (c5_dec_status),
    .c5_dec_counted    (c5_dec_counted),
    .c5_dec_drop       (c5_dec_drop),
    .c5_dec_range      (c5_dec_range),
    .c5_dec_epoch      (c5_dec_epoch),
    .tag_alloc_valid   (tag_alloc_valid),
    .tag_alloc_ready   (tag_alloc_ready),
    .tag_alloc_tag     (tag_alloc_tag),
    .tag_alloc_range   (tag_alloc_range),
    .tag_alloc_epoch   (tag_alloc_epoch),
    .tag_alloc_counted (tag_alloc_counted),
    .dsp_valid         (dsp_valid),
    .dsp_ready         (dsp_ready),
    .dsp_data          (dsp_data),
    .dsp_tag           (dsp_tag),
    .dsp_status        (dsp_status),
    .fwd_valid         (fwd_valid),
    .fwd_ready         (fwd_ready),
    .fwd_kind          (fwd_kind),
    .fwd_epoch         (fwd_epoch),
    .fwd_data          (fwd_data),
    .park_valid        (park_valid),
    .park_ready        (park_ready),
    .park_full         (park_full),
    .park_data         (park_data)
  );

  // TRACKER AND COMPLETION LANE
  ote_tracker #(
    .TAGS  (TAGS),
    .TAG_W (TAG_W)
  ) u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .enable            (enable),
    .clear_done        (clear_done),
    .scan_en           (scan_en),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .tag_alloc_valid   (tag_alloc_valid),
    .tag_alloc_ready   (tag_alloc_ready),
    .tag_alloc_tag     (tag_alloc_tag),
    .tag_alloc_range   (tag_alloc_range),
    .tag_alloc_epoch   (tag_alloc_epoch),
    .tag_alloc_counted (tag_alloc_counted),
    .tag_free_count    (tag_free_count),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_range          (cw_range),
    .cw_epoch          (cw_epoch),
    .errlog_pop        (errlog_pop),
    .errlog_count      (errlog_count),
    .errlog_overflows  (errlog_overflows),
    .errlog_word       (errlog_word),
    .errlog_info       (errlog_info),
    .cpl_discard       (cpl_discard)
  );

  // PEER TRANSMITTER
  logic         ship_valid;
  logic         ship_ready;
  logic         ship_replay;
  logic         ship_header;
  logic [15:0]  ship_epoch;
  logic [511:0] ship_data;
  logic         rpl_taken;
  logic         tx_ack_held;

  ote_peer_tx u_peer_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .peer_tx_valid   (peer_tx_valid),
    .peer_tx_kind    (peer_tx_kind),
    .peer_tx_epoch   (peer_tx_epoch),
    .peer_tx_data    (peer_tx_data),
    .peer_tx_credit  (peer_tx_credit),
    .peer_partner_up (peer_partner_up),
    .partner_up      (partner_up),
    .fwd_valid       (fwd_valid),
    .fwd_ready       (fwd_ready),
    .fwd_kind        (fwd_kind),
    .fwd_epoch       (fwd_epoch),
    .fwd_data        (fwd_data),
    .fwd_space       (fwd_space),
    .ack_held        (tx_ack_held),
    .ship_valid      (ship_valid),
    .ship_ready      (ship_ready),
    .ship_replay     (ship_replay),
    .ship_header     (ship_header),
    .ship_epoch      (ship_epoch),
    .ship_data       (ship_data),
    .rpl_taken       (rpl_taken),
    .rei_valid       (rei_valid),
    .rei_ready       (rei_ready),
    .rei_data        (rei_data)
  );

  // PEER RECEIVER
  logic         pin_msg_valid;
  logic         pin_msg_ready;
  logic [1:0]   pin_msg_kind;
  logic [10:0]  pin_msg_range;
  logic [15:0]  pin_msg_epoch;
  logic [1:0]   pin_error;

  ote_peer_rx u_peer_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .partner_up     (partner_up),
    .peer_rx_valid  (peer_rx_valid),
    .peer_rx_kind   (peer_rx_kind),
    .peer_rx_epoch  (peer_rx_epoch),
    .peer_rx_data   (peer_rx_data),
    .peer_rx_credit (peer_rx_credit),
    .peer_link_up   (peer_link_up),
    .pin_valid      (pin_valid),
    .pin_ready      (pin_ready),
    .pin_data       (pin_data),
    .pin_stamp      (pin_stamp),
    .pin_msg_valid  (pin_msg_valid),
    .pin_msg_ready  (pin_msg_ready),
    .pin_msg_kind   (pin_msg_kind),
    .pin_msg_range  (pin_msg_range),
    .pin_msg_epoch  (pin_msg_epoch),
    .pin_error      (pin_error),
    .malformed      (link_malformed)
  );

  // MIGRATION SEQUENCER
  logic [31:0] mig_status;

  ote_migrate u_migrate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .partner_up          (partner_up),
    .mig_start_valid     (mig_start_valid),
    .mig_start_range     (mig_start_range),
    .dir_cmd_valid       (dir_cmd_valid),
    .dir_cmd_op          (dir_cmd_op),
    .dir_cmd_range       (dir_cmd_range),
    .dir_cmd_count       (dir_cmd_count),
    .dir_cmd_owner       (dir_cmd_owner),
    .dir_cmd_epoch       (dir_cmd_epoch),
    .dir_busy            (dir_busy),
    .mig_active          (mig_active),
    .mig_status          (mig_status),
    .link_errors         (link_errors),
    .irq_mig_done        (evt_mig_done),
    .irq_mig_refused     (evt_mig_refused),
    .irq_mig_aborted     (evt_mig_aborted),
    .irq_link_error      (link_error),
    .seq_valid           (seq_valid),
    .seq_ready           (seq_ready),
    .seq_op              (seq_op),
    .seq_range           (seq_range),
    .seq_epoch           (seq_epoch),
    .seq_owner           (seq_owner),
    .c5_op_valid         (c5_op_valid),
    .c5_op               (c5_op),
    .c5_op_entry         (c5_op_entry[31:0]),
    .c5_op_refused       (c5_op_refused),
    .drain_done          (drain_done),
    .drain_range         (drain_range),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .c5_op_range         (c5_op_range),
    .k5_range            (k5_range),
    .protocol_error      (protocol_error),
    .park_valid          (park_valid),
    .park_ready          (park_ready),
    .park_full           (park_full),
    .park_data           (park_data),
    .pq_park_count       (pq_park_count),
    .pq_count            (pq_count),
    .pq_cmd_count        (pq_cmd_count),
    .pin_msg_valid       (pin_msg_valid),
    .pin_msg_ready       (pin_msg_ready),
    .pin_msg_kind        (pin_msg_kind),
    .pin_msg_range       (pin_msg_range),
    .pin_msg_epoch       (pin_msg_epoch),
    .pin_error           (pin_error),
    .ship_valid          (ship_valid),
    .ship_ready          (ship_ready),
    .ship_replay         (ship_replay),
    .ship_header         (ship_header),
    .ship_epoch          (ship_epoch),
    .ship_data           (ship_data),
    .rpl_taken           (rpl_taken),
    .ack_held            (tx_ack_held)
  );

  assign mig_range   = mig_status[10:0];
  assign mig_done    = mig_status[17];
  assign mig_refused = mig_status[18];
  assign mig_aborted = mig_status[19];
  assign mig_phase   = mig_status[21:20];

endmodule
