module views_wrapper (clk, pclk, tck, test_mode, scan_en);
  input clk;
  input pclk;
  input tck;
  input test_mode;
  input scan_en;

  wire exp0_valid;
  wire [255:0] exp3_color;
  wire [13:0] exp2_tile;
  wire launch_valid;
  wire [15:0] launch_seq;
  wire rb2_ready;
  wire psel;
  wire exp1_ready;
  wire rb0_valid;
  wire [255:0] rb3_color;
  wire [15:0] rb1_mask;
  wire launch_ready;
  wire [31:0] launch_done_wave;
  wire [31:0] prdata;

  // DRIVING REGISTERS
  DFFHQNx1_ASAP7_75t_R drive_exp0_valid (.CLK(clk), .D(), .QN(exp0_valid));
  DFFHQNx1_ASAP7_75t_R drive_exp3_color (.CLK(clk), .D(), .QN(exp3_color[255]));
  DFFHQNx1_ASAP7_75t_R drive_exp2_tile (.CLK(clk), .D(), .QN(exp2_tile[0]));
  DFFHQNx1_ASAP7_75t_R drive_launch_valid (.CLK(clk), .D(), .QN(launch_valid));
  DFFHQNx1_ASAP7_75t_R drive_launch_seq (.CLK(clk), .D(), .QN(launch_seq[7]));
  DFFHQNx1_ASAP7_75t_R drive_rb2_ready (.CLK(clk), .D(), .QN(rb2_ready));
  DFFHQNx1_ASAP7_75t_R drive_psel (.CLK(pclk), .D(), .QN(psel));

  export_unit u_unit (
    .clk(clk),
    .pclk(pclk),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .exp0_valid(exp0_valid),
    .exp3_color(exp3_color),
    .exp2_tile(exp2_tile),
    .launch_valid(launch_valid),
    .launch_seq(launch_seq),
    .rb2_ready(rb2_ready),
    .psel(psel),
    .exp1_ready(exp1_ready),
    .rb0_valid(rb0_valid),
    .rb3_color(rb3_color),
    .rb1_mask(rb1_mask),
    .launch_ready(launch_ready),
    .launch_done_wave(launch_done_wave),
    .prdata(prdata)
  );

  // CAPTURING REGISTERS
  DFFHQNx1_ASAP7_75t_R capture_exp1_ready (.CLK(clk), .D(exp1_ready), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rb0_valid (.CLK(clk), .D(rb0_valid), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rb3_color (.CLK(clk), .D(rb3_color[0]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_rb1_mask (.CLK(clk), .D(rb1_mask[15]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_launch_ready (.CLK(clk), .D(launch_ready), .QN());
  DFFHQNx1_ASAP7_75t_R capture_launch_done_wave (.CLK(clk), .D(launch_done_wave[31]), .QN());
  DFFHQNx1_ASAP7_75t_R capture_prdata (.CLK(pclk), .D(prdata[0]), .QN());
endmodule
