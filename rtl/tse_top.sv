module tse_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axis_clk,
  input  logic         axis_rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int MAC_ROWS = 8;

  logic         core_rst;
  logic         stream_reset;
  logic         axis_rst;
  logic         axis_core_rst;
  logic         jtag_rst;
  logic [3:0]   tile_rst_n;

  logic         rx_valid;
  logic [127:0] rx_data;
  logic [1:0]   rx_user;
  logic         rx_last;
  logic         rx_ready;
  logic         rx_empty;
  logic         hold_request;
  logic         hold_ack;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic [1:0]   tx_user;
  logic         tx_last;
  logic         tx_ready;
  logic         tx_empty;

  logic         packet_open;
  logic         cfg_valid;
  logic [4:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         run_valid;
  logic [1:0]   run_layer;
  logic         run_buffer;
  logic         run_slot;
  logic         run_notify;
  logic         start_valid;
  logic         start_notify;
  logic         strip_end;
  logic         drain_done;
  logic         strip_purge;
  logic [3:0]   layer_busy;
  logic         run_full;
  logic         run_check;
  logic         status_request;
  logic         status_sent;
  logic [127:0] status_beat;
  logic         err_type;
  logic         err_addr;
  logic         err_order;
  logic         input_starved;
  logic [1:0]   act_valid;
  logic [1:0]   hist_p_valid;
  logic [1:0]   hist_n_valid;
  logic [1:0]   half_valid;
  logic         wr_req_valid;
  logic [1:0]   wr_req_tile;
  logic [1:0]   wr_req_bank;
  logic         wr_req_slot;
  logic         wr_req_mark;
  logic [7:0]   wr_req_addr;
  logic [63:0]  wr_req_data;
  logic         wr_grant;
  logic         wgt_wr_valid;
  logic         wgt_wr_high;
  logic [7:0]   wgt_wr_addr;
  logic [127:0] wgt_wr_data;
  logic         wgt_wr_ready;
  logic         wgt_mark;
  logic         wgt_mark_half;
  logic         wgt_phase;
  logic         wgt_rd_valid;
  logic [7:0]   wgt_rd_addr;
  logic [255:0] wgt_data_south;
  logic [255:0] wgt_data_north;

  logic         seq_idle;
  logic         iss_valid;
  logic [7:0]   iss_addr;
  logic [1:0]   iss_src;
  logic         iss_pair;
  logic         iss_first;
  logic         iss_last;
  logic [3:0]   tile_wr_valid;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [3:0]   drn_req;
  logic [3:0]   drn_valid;
  logic [63:0]  drn_data [4];

  logic         rq_load;
  logic [15:0]  rq_scale;
  logic [5:0]   rq_shift;
  logic         rq_relu;
  logic [7:0]   rq_zero;
  logic         rq_end;
  logic         res_valid;
  logic [15:0]  res_data;
  logic         res_end;
  logic         queue_empty;
  logic         credit_return;
  logic         strip_sent;

  logic         bist_request;
  logic         bist_busy;
  logic         bist_active;
  logic         bist_done;
  logic         bist_refused;
  logic [19:0]  bist_fail;
  logic         bist_clear;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] bist_rdata_low;
  logic [127:0] bist_rdata_high;
  logic [63:0]  bist_rdata_even;
  logic [63:0]  bist_rdata_odd;
  logic [3:0]   tile_bist_start;
  logic [3:0]   tile_bist_done;
  logic [15:0]  tile_bist_fail;
  logic [3:0]   tile_scan_out [4];

  // reset synchronizers
  // the core's own copy takes seven stages so the stream side has stopped accepting before it acts
  tse_reset_sync #(.STAGES(7)) u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_rst)
  );

  tse_reset_sync #(.STAGES(2)) u_core_reset_axis_sync (
    .clk        (axis_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (axis_core_rst)
  );

  tse_reset_sync #(.STAGES(2)) u_axis_reset_sync (
    .clk        (axis_clk),
    .reset_n_in (axis_rst_n),
    .reset_out  (axis_rst)
  );

  tse_reset_sync #(.STAGES(2)) u_axis_reset_core_sync (
    .clk        (core_clk),
    .reset_n_in (axis_rst_n),
    .reset_out  (stream_reset)
  );

  // the tap controller, instruction register, jtag_tdo and the bist request take jtag_trst_n directly
  tse_reset_sync #(.STAGES(2)) u_jtag_reset_sync (
    .clk        (jtag_tck),
    .reset_n_in (jtag_trst_n),
    .reset_out  (jtag_rst)
  );

  // tile resets, registered copies of the core reset
  always_ff @(posedge core_clk) begin
    tile_rst_n <= {4{!core_rst}};
  end

  // stream edge
  tse_axis_rx u_axis_rx (
    .axis_clk      (axis_clk),
    .axis_rst      (axis_rst),
    .axis_core_rst (axis_core_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .stream_reset  (stream_reset),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_user       (rx_user),
    .rx_last       (rx_last),
    .rx_ready      (rx_ready),
    .rx_empty      (rx_empty),
    .hold_request  (hold_request),
    .hold_ack      (hold_ack),
    .scan_en       (scan_en)
  );

  tse_axis_tx u_axis_tx (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .stream_reset  (stream_reset),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_user       (tx_user),
    .tx_last       (tx_last),
    .tx_ready      (tx_ready),
    .tx_empty      (tx_empty),
    .axis_clk      (axis_clk),
    .axis_rst      (axis_rst),
    .axis_core_rst (axis_core_rst),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en)
  );

  // core units
  tse_pkt_decode u_pkt_decode (
    .clk            (core_clk),
    .rst            (core_rst),
    .stream_reset   (stream_reset),
    .bist_clear     (bist_clear),
    .input_starved  (input_starved),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .rx_user        (rx_user),
    .rx_last        (rx_last),
    .rx_ready       (rx_ready),
    .packet_open    (packet_open),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .run_valid      (run_valid),
    .run_layer      (run_layer),
    .run_buffer     (run_buffer),
    .run_slot       (run_slot),
    .run_notify     (run_notify),
    .layer_busy     (layer_busy),
    .run_full       (run_full),
    .run_check      (run_check),
    .status_request (status_request),
    .status_sent    (status_sent),
    .err_type       (err_type),
    .err_addr       (err_addr),
    .err_order      (err_order),
    .act_valid      (act_valid),
    .hist_p_valid   (hist_p_valid),
    .hist_n_valid   (hist_n_valid),
    .half_valid     (half_valid),
    .wr_req_valid   (wr_req_valid),
    .wr_req_tile    (wr_req_tile),
    .wr_req_bank    (wr_req_bank),
    .wr_req_slot    (wr_req_slot),
    .wr_req_mark    (wr_req_mark),
    .wr_req_addr    (wr_req_addr),
    .wr_req_data    (wr_req_data),
    .wr_grant       (wr_grant),
    .wgt_wr_valid   (wgt_wr_valid),
    .wgt_wr_high    (wgt_wr_high),
    .wgt_wr_addr    (wgt_wr_addr),
    .wgt_wr_data    (wgt_wr_data),
    .wgt_wr_ready   (wgt_wr_ready),
    .wgt_mark       (wgt_mark),
    .wgt_mark_half  (wgt_mark_half)
  );

  tse_sequencer u_sequencer (
    .clk           (core_clk),
    .rst           (core_rst),
    .stream_reset  (stream_reset),
    .bist_clear    (bist_clear),
    .bist_busy     (bist_busy),
    .seq_idle      (seq_idle),
    .input_starved (input_starved),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .run_valid     (run_valid),
    .run_layer     (run_layer),
    .run_buffer    (run_buffer),
    .run_slot      (run_slot),
    .run_notify    (run_notify),
    .layer_busy    (layer_busy),
    .run_full      (run_full),
    .run_check     (run_check),
    .act_valid     (act_valid),
    .hist_p_valid  (hist_p_valid),
    .hist_n_valid  (hist_n_valid),
    .half_valid    (half_valid),
    .wgt_mark      (wgt_mark),
    .wgt_mark_half (wgt_mark_half),
    .wr_req_valid  (wr_req_valid),
    .wr_req_tile   (wr_req_tile),
    .wr_req_bank   (wr_req_bank),
    .wr_req_slot   (wr_req_slot),
    .wr_req_mark   (wr_req_mark),
    .wr_req_addr   (wr_req_addr),
    .wr_req_data   (wr_req_data),
    .wr_grant      (wr_grant),
    .iss_valid     (iss_valid),
    .iss_addr      (iss_addr),
    .iss_src       (iss_src),
    .iss_pair      (iss_pair),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .tile_wr_valid (tile_wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .drn_req       (drn_req),
    .wgt_phase     (wgt_phase),
    .wgt_rd_valid  (wgt_rd_valid),
    .wgt_rd_addr   (wgt_rd_addr),
    .rq_load       (rq_load),
    .rq_scale      (rq_scale),
    .rq_shift      (rq_shift),
    .rq_relu       (rq_relu),
    .rq_zero       (rq_zero),
    .rq_end        (rq_end),
    .credit_return (credit_return),
    .strip_sent    (strip_sent),
    .err_type      (err_type),
    .err_addr      (err_addr),
    .err_order     (err_order),
    .status_sent   (status_sent),
    .status_beat   (status_beat),
    .start_valid   (start_valid),
    .start_notify  (start_notify),
    .strip_end     (strip_end),
    .drain_done    (drain_done),
    .strip_purge   (strip_purge)
  );

  tse_weight_bank u_weight_bank (
    .clk             (core_clk),
    .rst             (core_rst),
    .wgt_phase       (wgt_phase),
    .wgt_rd_valid    (wgt_rd_valid),
    .wgt_rd_addr     (wgt_rd_addr),
    .wgt_wr_valid    (wgt_wr_valid),
    .wgt_wr_high     (wgt_wr_high),
    .wgt_wr_addr     (wgt_wr_addr),
    .wgt_wr_data     (wgt_wr_data),
    .wgt_wr_ready    (wgt_wr_ready),
    .wgt_data_south  (wgt_data_south),
    .wgt_data_north  (wgt_data_north),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata_low  (bist_rdata_low),
    .bist_rdata_high (bist_rdata_high)
  );

  tse_requant u_requant (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .drn_valid (drn_valid),
    .drn_data0 (drn_data[0]),
    .drn_data1 (drn_data[1]),
    .drn_data2 (drn_data[2]),
    .drn_data3 (drn_data[3]),
    .rq_load   (rq_load),
    .rq_scale  (rq_scale),
    .rq_shift  (rq_shift),
    .rq_relu   (rq_relu),
    .rq_zero   (rq_zero),
    .rq_end    (rq_end),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_end   (res_end)
  );

  tse_out_bank u_out_bank (
    .clk             (core_clk),
    .rst             (core_rst),
    .stream_reset    (stream_reset),
    .bist_clear      (bist_clear),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_end         (res_end),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_user         (tx_user),
    .tx_last         (tx_last),
    .tx_ready        (tx_ready),
    .queue_empty     (queue_empty),
    .status_request  (status_request),
    .status_beat     (status_beat),
    .status_sent     (status_sent),
    .start_valid     (start_valid),
    .start_notify    (start_notify),
    .strip_end       (strip_end),
    .drain_done      (drain_done),
    .strip_purge     (strip_purge),
    .credit_return   (credit_return),
    .strip_sent      (strip_sent),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata_even (bist_rdata_even),
    .bist_rdata_odd  (bist_rdata_odd)
  );

  // test access and memory bist
  tse_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .rst          (jtag_rst),
    .bist_request (bist_request),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_refused (bist_refused),
    .bist_fail    (bist_fail)
  );

  tse_mbist u_mbist (
    .clk             (core_clk),
    .rst             (core_rst),
    .bist_request    (bist_request),
    .bist_busy       (bist_busy),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .seq_idle        (seq_idle),
    .packet_open     (packet_open),
    .rx_empty        (rx_empty),
    .queue_empty     (queue_empty),
    .tx_empty        (tx_empty),
    .hold_request    (hold_request),
    .hold_ack        (hold_ack),
    .bist_clear      (bist_clear),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata_low  (bist_rdata_low),
    .bist_rdata_high (bist_rdata_high),
    .bist_rdata_even (bist_rdata_even),
    .bist_rdata_odd  (bist_rdata_odd),
    .tile_bist_start (tile_bist_start),
    .tile_bist_done  (tile_bist_done),
    .tile_bist_fail  (tile_bist_fail)
  );

  // tiles: 0 and 1 south, 2 and 3 north
  tse_tile u_tile0 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[0]),
    .iss_valid  (iss_valid),
    .iss_addr   (iss_addr),
    .iss_src    (iss_src),
    .iss_pair   (iss_pair),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .wgt_data   (wgt_data_south),
    .wr_valid   (tile_wr_valid[0]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .drn_req    (drn_req[0]),
    .drn_valid  (drn_valid[0]),
    .drn_data   (drn_data[0]),
    .bist_start (tile_bist_start[0]),
    .bist_done  (tile_bist_done[0]),
    .bist_fail  (tile_bist_fail[3:0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (4'd0),
    .scan_out   (tile_scan_out[0])
  );

  tse_tile u_tile1 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[1]),
    .iss_valid  (iss_valid),
    .iss_addr   (iss_addr),
    .iss_src    (iss_src),
    .iss_pair   (iss_pair),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .wgt_data   (wgt_data_south),
    .wr_valid   (tile_wr_valid[1]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .drn_req    (drn_req[1]),
    .drn_valid  (drn_valid[1]),
    .drn_data   (drn_data[1]),
    .bist_start (tile_bist_start[1]),
    .bist_done  (tile_bist_done[1]),
    .bist_fail  (tile_bist_fail[7:4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (4'd0),
    .scan_out   (tile_scan_out[1])
  );

  tse_tile u_tile2 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[2]),
    .iss_valid  (iss_valid),
    .iss_addr   (iss_addr),
    .iss_src    (iss_src),
    .iss_pair   (iss_pair),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .wgt_data   (wgt_data_north),
    .wr_valid   (tile_wr_valid[2]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .drn_req    (drn_req[2]),
    .drn_valid  (drn_valid[2]),
    .drn_data   (drn_data[2]),
    .bist_start (tile_bist_start[2]),
    .bist_done  (tile_bist_done[2]),
    .bist_fail  (tile_bist_fail[11:8]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (4'd0),
    .scan_out   (tile_scan_out[2])
  );

  tse_tile u_tile3 (
    .clk        (core_clk),
    .rst_n      (tile_rst_n[3]),
    .iss_valid  (iss_valid),
    .iss_addr   (iss_addr),
    .iss_src    (iss_src),
    .iss_pair   (iss_pair),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .wgt_data   (wgt_data_north),
    .wr_valid   (tile_wr_valid[3]),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .drn_req    (drn_req[3]),
    .drn_valid  (drn_valid[3]),
    .drn_data   (drn_data[3]),
    .bist_start (tile_bist_start[3]),
    .bist_done  (tile_bist_done[3]),
    .bist_fail  (tile_bist_fail[15:12]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (4'd0),
    .scan_out   (tile_scan_out[3])
  );

  // chains are stitched and gated by the scan flow
  assign scan_out = '0;

endmodule
