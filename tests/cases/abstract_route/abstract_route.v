// Top of the abstract routing test: lbist_ctrl and one buffer at each used pin
module abstract_route (
  output chain_drive_0,
  input  chain_return_0,
  input  chain_return_511,
  output capture_req,
  input  capture_ack,
  output chain_drive_512,
  output chain_drive_1023,
  input  chain_return_1023,
  input  fabric_rx_data_0,
  input  fabric_rx_data_32,
  input  fabric_rx_data_63,
  input  fabric_rx_last,
  input  fabric_rx_valid,
  output fabric_rx_ready,
  input  fabric_clk,
  input  fabric_rst_n,
  input  fabric_tx_ready,
  output fabric_tx_valid,
  output fabric_tx_last,
  output fabric_tx_data_0,
  output fabric_tx_data_32,
  output fabric_tx_data_63,
  input  core_rst_n,
  input  core_clk,
  input  scan_en,
  input  scan_in_0,
  output scan_out_0,
  input  scan_in_13,
  output scan_out_13,
  input  scan_in_26,
  output scan_out_26
);

  wire [1023:0] block_chain_drive;
  wire [1023:0] block_chain_return;
  wire block_capture_req;
  wire block_capture_ack;
  wire [63:0] block_fabric_rx_data;
  wire block_fabric_rx_last;
  wire block_fabric_rx_valid;
  wire block_fabric_rx_ready;
  wire block_fabric_clk;
  wire block_fabric_rst_n;
  wire block_fabric_tx_ready;
  wire block_fabric_tx_valid;
  wire block_fabric_tx_last;
  wire [63:0] block_fabric_tx_data;
  wire block_core_rst_n;
  wire block_core_clk;
  wire block_scan_en;
  wire [26:0] block_scan_in;
  wire [26:0] block_scan_out;

  // North edge
  BUFx2_ASAP7_75t_R chain_drive_0_buffer (.A(block_chain_drive[0]), .Y(chain_drive_0));
  BUFx2_ASAP7_75t_R chain_return_0_buffer (.A(chain_return_0), .Y(block_chain_return[0]));
  BUFx2_ASAP7_75t_R chain_return_511_buffer (.A(chain_return_511), .Y(block_chain_return[511]));
  BUFx2_ASAP7_75t_R capture_req_buffer (.A(block_capture_req), .Y(capture_req));
  BUFx2_ASAP7_75t_R capture_ack_buffer (.A(capture_ack), .Y(block_capture_ack));
  BUFx2_ASAP7_75t_R chain_drive_512_buffer (.A(block_chain_drive[512]), .Y(chain_drive_512));
  BUFx2_ASAP7_75t_R chain_drive_1023_buffer (.A(block_chain_drive[1023]), .Y(chain_drive_1023));
  BUFx2_ASAP7_75t_R chain_return_1023_buffer (.A(chain_return_1023), .Y(block_chain_return[1023]));

  // West edge
  BUFx2_ASAP7_75t_R fabric_rx_data_0_buffer (.A(fabric_rx_data_0), .Y(block_fabric_rx_data[0]));
  BUFx2_ASAP7_75t_R fabric_rx_data_32_buffer (.A(fabric_rx_data_32), .Y(block_fabric_rx_data[32]));
  BUFx2_ASAP7_75t_R fabric_rx_data_63_buffer (.A(fabric_rx_data_63), .Y(block_fabric_rx_data[63]));
  BUFx2_ASAP7_75t_R fabric_rx_last_buffer (.A(fabric_rx_last), .Y(block_fabric_rx_last));
  BUFx2_ASAP7_75t_R fabric_rx_valid_buffer (.A(fabric_rx_valid), .Y(block_fabric_rx_valid));
  BUFx2_ASAP7_75t_R fabric_rx_ready_buffer (.A(block_fabric_rx_ready), .Y(fabric_rx_ready));
  BUFx2_ASAP7_75t_R fabric_clk_buffer (.A(fabric_clk), .Y(block_fabric_clk));
  BUFx2_ASAP7_75t_R fabric_rst_n_buffer (.A(fabric_rst_n), .Y(block_fabric_rst_n));
  BUFx2_ASAP7_75t_R fabric_tx_ready_buffer (.A(fabric_tx_ready), .Y(block_fabric_tx_ready));
  BUFx2_ASAP7_75t_R fabric_tx_valid_buffer (.A(block_fabric_tx_valid), .Y(fabric_tx_valid));
  BUFx2_ASAP7_75t_R fabric_tx_last_buffer (.A(block_fabric_tx_last), .Y(fabric_tx_last));
  BUFx2_ASAP7_75t_R fabric_tx_data_0_buffer (.A(block_fabric_tx_data[0]), .Y(fabric_tx_data_0));
  BUFx2_ASAP7_75t_R fabric_tx_data_32_buffer (.A(block_fabric_tx_data[32]), .Y(fabric_tx_data_32));
  BUFx2_ASAP7_75t_R fabric_tx_data_63_buffer (.A(block_fabric_tx_data[63]), .Y(fabric_tx_data_63));

  // South edge
  BUFx2_ASAP7_75t_R core_rst_n_buffer (.A(core_rst_n), .Y(block_core_rst_n));
  BUFx2_ASAP7_75t_R core_clk_buffer (.A(core_clk), .Y(block_core_clk));
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(block_scan_en));
  BUFx2_ASAP7_75t_R scan_in_0_buffer (.A(scan_in_0), .Y(block_scan_in[0]));
  BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(block_scan_out[0]), .Y(scan_out_0));
  BUFx2_ASAP7_75t_R scan_in_13_buffer (.A(scan_in_13), .Y(block_scan_in[13]));
  BUFx2_ASAP7_75t_R scan_out_13_buffer (.A(block_scan_out[13]), .Y(scan_out_13));
  BUFx2_ASAP7_75t_R scan_in_26_buffer (.A(scan_in_26), .Y(block_scan_in[26]));
  BUFx2_ASAP7_75t_R scan_out_26_buffer (.A(block_scan_out[26]), .Y(scan_out_26));

  lbist_ctrl block (
    .chain_drive(block_chain_drive),
    .chain_return(block_chain_return),
    .capture_req(block_capture_req),
    .capture_ack(block_capture_ack),
    .fabric_rx_data(block_fabric_rx_data),
    .fabric_rx_last(block_fabric_rx_last),
    .fabric_rx_valid(block_fabric_rx_valid),
    .fabric_rx_ready(block_fabric_rx_ready),
    .fabric_clk(block_fabric_clk),
    .fabric_rst_n(block_fabric_rst_n),
    .fabric_tx_ready(block_fabric_tx_ready),
    .fabric_tx_valid(block_fabric_tx_valid),
    .fabric_tx_last(block_fabric_tx_last),
    .fabric_tx_data(block_fabric_tx_data),
    .core_rst_n(block_core_rst_n),
    .core_clk(block_core_clk),
    .scan_en(block_scan_en),
    .scan_in(block_scan_in),
    .scan_out(block_scan_out)
  );

endmodule
