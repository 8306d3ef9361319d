// Ownership-transfer engine top level.
module ote #(
  parameter int TAGS  = 768,
  parameter int TAG_W = $clog2(TAGS)
) (
  // CLOCKS AND RESETS
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             fab_clk,
  input  logic             fab_rst_n,

  // INGRESS
  input  logic             ing_valid,
  output logic             ing_ready,
  input  logic [511:0]     ing_data,

  // DISPATCH
  output logic             dsp_valid,
  input  logic             dsp_ready,
  output logic [511:0]     dsp_data,
  output logic [TAG_W-1:0] dsp_tag,
  output logic [1:0]       dsp_status,

  // COMPLETION
  input  logic             cpl_valid,
  output logic             cpl_ready,
  input  logic [63:0]      cpl_data,

  // PEER LINK
  output logic             peer_tx_valid,
  output logic [1:0]       peer_tx_kind,
  output logic [15:0]      peer_tx_epoch,
  output logic [255:0]     peer_tx_data,
  input  logic             peer_tx_credit,
  input  logic             peer_rx_valid,
  input  logic [1:0]       peer_rx_kind,
  input  logic [15:0]      peer_rx_epoch,
  input  logic [255:0]     peer_rx_data,
  output logic             peer_rx_credit,
  output logic             peer_link_up,
  input  logic             peer_partner_up,

  // PASS-THROUGH
  input  logic             pt_in_valid,
  input  logic [575:0]     pt_in_data,
  output logic             pt_out_valid,
  output logic [575:0]     pt_out_data,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,

  // SCAN
  input  logic             scan_en,
  input  logic [16:0]      scan_in,   // stitched after placement
  output logic [16:0]      scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  ote_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  ote_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  // SCAN
  // The chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

  // PASS-THROUGH
  ote_pass #(
    .WIDTH (576)
  ) u_pass (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // AHB SLAVE AND FABRIC SIDE OF THE BRIDGE
  logic        acc_start;
  logic [11:2] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic        core_down;
  logic        bridge_req;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_ready;
  logic        core_irq;
  logic [31:0] reg_rdata;

  ote_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .pin_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .acc_start     (acc_start),
    .acc_addr      (acc_addr),
    .acc_write     (acc_write),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_error     (acc_error),
    .acc_rdata     (reg_rdata),
    .core_down     (core_down),
    .core_irq      (core_irq)
  );

  ote_bridge_fab u_bridge_fab (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .acc_start    (acc_start),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .core_down    (core_down),
    .bridge_req   (bridge_req),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_ready (bridge_ready)
  );

  // CORE SIDE OF THE BRIDGE
  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;

  ote_bridge_core u_bridge_core (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (acc_addr),
    .bridge_write (acc_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_ready (bridge_ready),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done)
  );

  // REGISTERS
  logic        enable;
  logic        ns_wr;
  logic [4:0]  ns_wr_idx;
  logic [1:0]  ns_wr_word;
  logic [31:0] ns_wr_data;
  logic [4:0]  ns_rd_idx;
  logic [1:0]  ns_rd_word;
  logic [31:0] ns_rd_data;
  logic [63:0] inj_mask;
  logic [10:0] inj_range;
  logic        inj_armed;
  logic        inj_done;
  logic        dir_cmd_valid;
  logic [1:0]  dir_cmd_op;
  logic [10:0] dir_cmd_range;
  logic [10:0] dir_cmd_count;
  logic        dir_cmd_owner;
  logic [15:0] dir_cmd_epoch;
  logic        dir_busy;
  logic        dir_rd_valid;
  logic [29:0] dir_rd_entry;
  logic        dir_rd_uncorrectable;
  logic        mig_start_valid;
  logic [10:0] mig_start_range;
  logic        mig_active;
  logic [10:0] mig_range;
  logic        mig_done;
  logic        mig_refused;
  logic        mig_aborted;
  logic [1:0]  mig_phase;
  logic        evt_mig_done;
  logic        evt_mig_refused;
  logic        evt_mig_aborted;
  logic [3:0]  errlog_count;
  logic [7:0]  errlog_overflows;
  logic [63:0] errlog_word;
  logic [1:0]  errlog_info;
  logic        errlog_pop;
  logic        clear_done;
  logic [1:0]  ecc_corrected;
  logic [1:0]  ecc_uncorrectable;
  logic [10:0] ecc_unc_range;
  logic        cpl_discard;
  logic        link_error;
  logic [15:0] link_errors;
  logic [15:0] link_malformed;
  logic        acct_error;

  ote_regs #(
    .TAGS (TAGS)
  ) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_rdata            (reg_rdata),
    .enable               (enable),
    .irq                  (core_irq),
    .ns_wr                (ns_wr),
    .ns_wr_idx            (ns_wr_idx),
    .ns_wr_word           (ns_wr_word),
    .ns_wr_data           (ns_wr_data),
    .ns_rd_idx            (ns_rd_idx),
    .ns_rd_word           (ns_rd_word),
    .ns_rd_data           (ns_rd_data),
    .inj_mask             (inj_mask),
    .inj_range            (inj_range),
    .inj_armed            (inj_armed),
    .inj_done             (inj_done),
    .dir_cmd_valid        (dir_cmd_valid),
    .dir_cmd_op           (dir_cmd_op),
    .dir_cmd_range        (dir_cmd_range),
    .dir_cmd_count        (dir_cmd_count),
    .dir_cmd_owner        (dir_cmd_owner),
    .dir_cmd_epoch        (dir_cmd_epoch),
    .dir_busy             (dir_busy),
    .dir_rd_valid         (dir_rd_valid),
    .dir_rd_entry         (dir_rd_entry),
    .dir_rd_uncorrectable (dir_rd_uncorrectable),
    .mig_start_valid      (mig_start_valid),
    .mig_start_range      (mig_start_range),
    .mig_active           (mig_active),
    .mig_range            (mig_range),
    .mig_done             (mig_done),
    .mig_refused          (mig_refused),
    .mig_aborted          (mig_aborted),
    .mig_phase            (mig_phase),
    .evt_mig_done         (evt_mig_done),
    .evt_mig_refused      (evt_mig_refused),
    .evt_mig_aborted      (evt_mig_aborted),
    .errlog_count         (errlog_count),
    .errlog_overflows     (errlog_overflows),
    .errlog_word          (errlog_word),
    .errlog_info          (errlog_info),
    .errlog_pop           (errlog_pop),
    .clear_done           (clear_done),
    .peer_partner_up      (peer_partner_up),
    .peer_link_up         (peer_link_up),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrectable    (ecc_uncorrectable),
    .ecc_unc_range        (ecc_unc_range),
    .cpl_discard          (cpl_discard),
    .link_error           (link_error),
    .link_errors          (link_errors),
    .link_malformed       (link_malformed),
    .acct_error           (acct_error)
  );

  // ENGINE
  ote_engine #(
    .TAGS  (TAGS),
    .TAG_W (TAG_W)
  ) u_engine (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .ing_valid            (ing_valid),
    .ing_ready            (ing_ready),
    .ing_data             (ing_data),
    .dsp_valid            (dsp_valid),
    .dsp_ready            (dsp_ready),
    .dsp_data             (dsp_data),
    .dsp_tag              (dsp_tag),
    .dsp_status           (dsp_status),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_data             (cpl_data),
    .peer_tx_valid        (peer_tx_valid),
    .peer_tx_kind         (peer_tx_kind),
    .peer_tx_epoch        (peer_tx_epoch),
    .peer_tx_data         (peer_tx_data),
    .peer_tx_credit       (peer_tx_credit),
    .peer_rx_valid        (peer_rx_valid),
    .peer_rx_kind         (peer_rx_kind),
    .peer_rx_epoch        (peer_rx_epoch),
    .peer_rx_data         (peer_rx_data),
    .peer_rx_credit       (peer_rx_credit),
    .peer_link_up         (peer_link_up),
    .peer_partner_up      (peer_partner_up),
    .enable               (enable),
    .ns_wr                (ns_wr),
    .ns_wr_idx            (ns_wr_idx),
    .ns_wr_word           (ns_wr_word),
    .ns_wr_data           (ns_wr_data),
    .ns_rd_idx            (ns_rd_idx),
    .ns_rd_word           (ns_rd_word),
    .ns_rd_data           (ns_rd_data),
    .inj_mask             (inj_mask),
    .inj_range            (inj_range),
    .inj_armed            (inj_armed),
    .inj_done             (inj_done),
    .dir_cmd_valid        (dir_cmd_valid),
    .dir_cmd_op           (dir_cmd_op),
    .dir_cmd_range        (dir_cmd_range),
    .dir_cmd_count        (dir_cmd_count),
    .dir_cmd_owner        (dir_cmd_owner),
    .dir_cmd_epoch        (dir_cmd_epoch),
    .dir_busy             (dir_busy),
    .dir_rd_valid         (dir_rd_valid),
    .dir_rd_entry         (dir_rd_entry),
    .dir_rd_uncorrectable (dir_rd_uncorrectable),
    .mig_start_valid      (mig_start_valid),
    .mig_start_range      (mig_start_range),
    .mig_active           (mig_active),
    .mig_range            (mig_range),
    .mig_done             (mig_done),
    .mig_refused          (mig_refused),
    .mig_aborted          (mig_aborted),
    .mig_phase            (mig_phase),
    .evt_mig_done         (evt_mig_done),
    .evt_mig_refused      (evt_mig_refused),
    .evt_mig_aborted      (evt_mig_aborted),
    .errlog_pop           (errlog_pop),
    .errlog_count         (errlog_count),
    .errlog_overflows     (errlog_overflows),
    .errlog_word          (errlog_word),
    .errlog_info          (errlog_info),
    .clear_done           (clear_done),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrectable    (ecc_uncorrectable),
    .ecc_unc_range        (ecc_unc_range),
    .cpl_discard          (cpl_discard),
    .link_error           (link_error),
    .link_errors          (link_errors),
    .link_malformed       (link_malformed),
    .acct_error           (acct_error)
  );

endmodule
