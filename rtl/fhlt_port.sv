// One CPRI port partition of the fronthaul latency tester core
//
// The time bus is registered at the pins and shared by both directions. The
// TX path stamps from that register directly, while the RX extractor delays
// it by three more cycles to recover the pin time of its input. Statistics and
// histograms sit behind the register block, and the capture stream passes
// through one register stage on its way east.
module fhlt_port #(
    parameter int STREAMS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [1:0]   port_id,

    input  logic [63:0]  txi_data,
    input  logic         txi_valid,
    input  logic         txi_sof,
    output logic [63:0]  txo_data,
    output logic         txo_valid,
    output logic         txo_sof,

    input  logic [63:0]  rxi_data,
    input  logic         rxi_valid,
    input  logic         rxi_sof,

    input  logic [136:0] cap_in_data,
    input  logic         cap_in_valid,
    output logic [136:0] cap_out_data,
    output logic         cap_out_valid,

    input  logic [63:0]  tod_ns,
    input  logic [1:0]   tod_epoch,

    input  logic         rb_req,
    input  logic         rb_write,
    input  logic [10:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_resp,
    output logic [31:0]  rb_rdata,
    output logic         rb_err,

    output logic         irq_port,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    // scan chains are stitched in the flow
    assign scan_out = 2'b00;

    // time bus register
    logic [63:0] time_ns;
    logic [1:0]  time_epoch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_ns <= '0;
            time_epoch <= '0;
        end else begin
            time_ns <= tod_ns;
            time_epoch <= tod_epoch;
        end
    end

    // configuration
    logic                     tx_en;
    logic                     rx_en;
    logic                     hist_rc;
    logic [8:0]               tx_tag;
    logic [8:0]               rx_tag;
    logic [4:0]               hist_base;
    logic [14:0]              tx_place_en;
    logic [14:0][2:0]         tx_place_stream;
    logic [14:0][7:0]         tx_place_offset;
    logic [14:0]              rx_place_en;
    logic [14:0][7:0]         rx_place_offset;
    logic                     seq_write;
    logic [2:0]               seq_index;
    logic [31:0]              seq_wdata;
    logic [STREAMS-1:0][31:0] seq_value;
    logic                     tx_locked;
    logic                     rx_locked;

    // TX path
    tx_path #(
        .STREAMS (STREAMS)
    ) u_tx (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_id         (port_id),
        .txi_data        (txi_data),
        .txi_valid       (txi_valid),
        .txi_sof         (txi_sof),
        .txo_data        (txo_data),
        .txo_valid       (txo_valid),
        .txo_sof         (txo_sof),
        .time_ns         (time_ns),
        .time_epoch      (time_epoch),
        .tx_en           (tx_en),
        .tx_tag          (tx_tag),
        .place_en        (tx_place_en),
        .place_stream    (tx_place_stream),
        .place_offset    (tx_place_offset),
        .seq_write       (seq_write),
        .seq_index       (seq_index),
        .seq_wdata       (seq_wdata),
        .seq_value       (seq_value),
        .locked          (tx_locked)
    );

    // RX path
    logic         sig_valid;
    logic [127:0] sig_data;
    logic [63:0]  sig_time;
    logic [1:0]   sig_epoch;
    logic         hist_ready;

    rx_extractor u_rx (
        .clk          (clk),
        .rst_n        (rst_n),
        .rxi_data     (rxi_data),
        .rxi_valid    (rxi_valid),
        .rxi_sof      (rxi_sof),
        .time_ns      (time_ns),
        .time_epoch   (time_epoch),
        .rx_en        (rx_en),
        .place_en     (rx_place_en),
        .place_offset (rx_place_offset),
        .hist_ready   (hist_ready),
        .locked       (rx_locked),
        .sig_valid    (sig_valid),
        .sig_data     (sig_data),
        .sig_time     (sig_time),
        .sig_epoch    (sig_epoch)
    );

    // statistics and histograms
    logic        stats_req;
    logic        stats_write;
    logic [10:0] stats_addr;
    logic [31:0] stats_wdata;
    logic        stats_resp;
    logic [31:0] stats_rdata;
    logic        stats_err;
    logic [5:0]  events;

    rx_stats #(
        .STREAMS (STREAMS)
    ) u_stats (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sig_valid     (sig_valid),
        .sig_data      (sig_data),
        .sig_time      (sig_time),
        .sig_epoch     (sig_epoch),
        .cfg_rx_tag    (rx_tag),
        .cfg_hist_base (hist_base),
        .cfg_hist_rc   (hist_rc),
        .reg_req       (stats_req),
        .reg_write     (stats_write),
        .reg_addr      (stats_addr),
        .reg_wdata     (stats_wdata),
        .reg_resp      (stats_resp),
        .reg_rdata     (stats_rdata),
        .reg_err       (stats_err),
        .evt_crc       (events[0]),
        .evt_tag       (events[1]),
        .evt_id        (events[2]),
        .evt_seq       (events[3]),
        .evt_excl      (events[4]),
        .evt_sat       (events[5]),
        .hist_ready    (hist_ready)
    );

    // register block
    port_regs #(
        .STREAMS (STREAMS)
    ) u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
        .port_id         (port_id),
        .rb_req          (rb_req),
        .rb_write        (rb_write),
        .rb_addr         (rb_addr),
        .rb_wdata        (rb_wdata),
        .rb_resp         (rb_resp),
        .rb_rdata        (rb_rdata),
        .rb_err          (rb_err),
        .irq_port        (irq_port),
        .stats_req       (stats_req),
        .stats_write     (stats_write),
        .stats_addr      (stats_addr),
        .stats_wdata     (stats_wdata),
        .stats_resp      (stats_resp),
        .stats_rdata     (stats_rdata),
        .stats_err       (stats_err),
        .events          (events),
        .hist_ready      (hist_ready),
        .tx_locked       (tx_locked),
        .rx_locked       (rx_locked),
        .tx_en           (tx_en),
        .rx_en           (rx_en),
        .hist_rc         (hist_rc),
        .tx_tag          (tx_tag),
        .rx_tag          (rx_tag),
        .hist_base       (hist_base),
        .tx_place_en     (tx_place_en),
        .tx_place_stream (tx_place_stream),
        .tx_place_offset (tx_place_offset),
        .rx_place_en     (rx_place_en),
        .rx_place_offset (rx_place_offset),
        .seq_write       (seq_write),
        .seq_index       (seq_index),
        .seq_wdata       (seq_wdata),
        .seq_value       (seq_value)
    );

    // capture stream
    passthrough_station u_station (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cap_in_data   (cap_in_data),
        .cap_in_valid  (cap_in_valid),
        .cap_out_data  (cap_out_data),
        .cap_out_valid (cap_out_valid)
    );

endmodule
