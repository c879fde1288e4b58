module pigfish_arb (
  input  logic [15:0]   req_valid,
  input  logic [1023:0] req_data,
  output logic [15:0]   req_ready,
  output logic [15:0]   req_flush,
  output logic [15:0]   grant_valid,
  output logic [767:0]  grant_data,
  input  logic [543:0]  bus_in,
  output logic [543:0]  bus_out,
  input  logic          ref_clk,
  input  logic          rst_n,
  output logic          core_clk_out,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  logic          pll_clk;
  logic          pll_lock;
  logic [11:0]   pll_control;
  logic          core_clk;
  logic          core_rst_n;
  logic          ref_rst_n;
  logic [7:0]    partition_reset_n;
  logic [2:0]    unit_reset_n;
  logic          transfer_busy;
  logic          stable;
  logic          running;
  logic [3:0]    cycle;
  logic          last_cycle;
  logic [3:0]    visit_output;
  logic [3:0]    next_output;
  logic          slot_start;
  logic [3:0]    weight_output;
  logic [63:0]   weight_value;
  logic [63:0]   weight;
  logic [15:0]   match;
  logic [15:0]   match_valid;
  logic [63:0]   match_output;
  logic [7:0]    settings_valid;
  logic [95:0]   settings;
  logic [543:0]  bus_middle;

  // clocks
  quadrant_pll u_pll (
    .ref_clk (ref_clk),
    .ctrl    (pll_control),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  cell_clock_mux u_clock_mux (
    .clk0    (pll_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  cell_clock_buffer u_clock_buffer (
    .clk_in  (core_clk),
    .clk_out (core_clk_out)
  );

  // resets and PLL settings
  spine_reset_control u_reset_control (
    .core_clk          (core_clk),
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .transfer_busy     (transfer_busy),
    .stable            (stable),
    .core_rst_n        (core_rst_n),
    .ref_rst_n         (ref_rst_n),
    .partition_reset_n (partition_reset_n),
    .unit_reset_n      (unit_reset_n)
  );

  spine_pll_control u_pll_control (
    .core_clk       (core_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .ref_rst_n      (ref_rst_n),
    .reset_n        (unit_reset_n[2]),
    .settings_valid (settings_valid),
    .settings       (settings),
    .lock           (pll_lock),
    .control        (pll_control),
    .busy           (transfer_busy),
    .stable         (stable)
  );

  // slot timing and matching
  spine_slot_timer u_slot_timer (
    .clk          (core_clk),
    .reset_n      (unit_reset_n[0]),
    .running      (running),
    .cycle        (cycle),
    .last_cycle   (last_cycle),
    .visit_output (visit_output),
    .next_output  (next_output),
    .slot_start   (slot_start)
  );

  spine_weight_collector u_weight_collector (
    .clk           (core_clk),
    .reset_n       (unit_reset_n[0]),
    .cycle         (cycle),
    .weight_output (weight_output),
    .weight_value  (weight_value),
    .weight        (weight)
  );

  spine_matcher u_matcher (
    .clk          (core_clk),
    .reset_n      (unit_reset_n[1]),
    .last_cycle   (last_cycle),
    .visit_output (visit_output),
    .next_output  (next_output),
    .weight       (weight),
    .match        (match)
  );

  spine_match_distributor u_match_distributor (
    .clk          (core_clk),
    .reset_n      (unit_reset_n[1]),
    .match        (match),
    .visit_output (visit_output),
    .match_valid  (match_valid),
    .match_output (match_output)
  );

  // crossbar ingress bus
  spine_bus_station u_bus_station_south (
    .clk     (core_clk),
    .bus_in  (bus_in),
    .bus_out (bus_middle)
  );

  spine_bus_station u_bus_station_north (
    .clk     (core_clk),
    .bus_in  (bus_middle),
    .bus_out (bus_out)
  );

  // input schedulers
  input_scheduler u_sched_0 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[0]),
    .req_valid          (req_valid[1:0]),
    .req_data           (req_data[127:0]),
    .req_ready          (req_ready[1:0]),
    .req_flush          (req_flush[1:0]),
    .grant_valid        (grant_valid[1:0]),
    .grant_data         (grant_data[95:0]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[7:0]),
    .match_valid        (match_valid[1:0]),
    .match_output       (match_output[7:0]),
    .pll_settings_valid (settings_valid[0]),
    .pll_settings       (settings[11:0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  input_scheduler u_sched_1 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[1]),
    .req_valid          (req_valid[3:2]),
    .req_data           (req_data[255:128]),
    .req_ready          (req_ready[3:2]),
    .req_flush          (req_flush[3:2]),
    .grant_valid        (grant_valid[3:2]),
    .grant_data         (grant_data[191:96]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[15:8]),
    .match_valid        (match_valid[3:2]),
    .match_output       (match_output[15:8]),
    .pll_settings_valid (settings_valid[1]),
    .pll_settings       (settings[23:12]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  input_scheduler u_sched_2 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[2]),
    .req_valid          (req_valid[5:4]),
    .req_data           (req_data[383:256]),
    .req_ready          (req_ready[5:4]),
    .req_flush          (req_flush[5:4]),
    .grant_valid        (grant_valid[5:4]),
    .grant_data         (grant_data[287:192]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[23:16]),
    .match_valid        (match_valid[5:4]),
    .match_output       (match_output[23:16]),
    .pll_settings_valid (settings_valid[2]),
    .pll_settings       (settings[35:24]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  input_scheduler u_sched_3 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[3]),
    .req_valid          (req_valid[7:6]),
    .req_data           (req_data[511:384]),
    .req_ready          (req_ready[7:6]),
    .req_flush          (req_flush[7:6]),
    .grant_valid        (grant_valid[7:6]),
    .grant_data         (grant_data[383:288]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[31:24]),
    .match_valid        (match_valid[7:6]),
    .match_output       (match_output[31:24]),
    .pll_settings_valid (settings_valid[3]),
    .pll_settings       (settings[47:36]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  input_scheduler u_sched_4 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[4]),
    .req_valid          (req_valid[9:8]),
    .req_data           (req_data[639:512]),
    .req_ready          (req_ready[9:8]),
    .req_flush          (req_flush[9:8]),
    .grant_valid        (grant_valid[9:8]),
    .grant_data         (grant_data[479:384]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[39:32]),
    .match_valid        (match_valid[9:8]),
    .match_output       (match_output[39:32]),
    .pll_settings_valid (settings_valid[4]),
    .pll_settings       (settings[59:48]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  input_scheduler u_sched_5 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[5]),
    .req_valid          (req_valid[11:10]),
    .req_data           (req_data[767:640]),
    .req_ready          (req_ready[11:10]),
    .req_flush          (req_flush[11:10]),
    .grant_valid        (grant_valid[11:10]),
    .grant_data         (grant_data[575:480]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[47:40]),
    .match_valid        (match_valid[11:10]),
    .match_output       (match_output[47:40]),
    .pll_settings_valid (settings_valid[5]),
    .pll_settings       (settings[71:60]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  input_scheduler u_sched_6 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[6]),
    .req_valid          (req_valid[13:12]),
    .req_data           (req_data[895:768]),
    .req_ready          (req_ready[13:12]),
    .req_flush          (req_flush[13:12]),
    .grant_valid        (grant_valid[13:12]),
    .grant_data         (grant_data[671:576]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[55:48]),
    .match_valid        (match_valid[13:12]),
    .match_output       (match_output[55:48]),
    .pll_settings_valid (settings_valid[6]),
    .pll_settings       (settings[83:72]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  input_scheduler u_sched_7 (
    .clk                (core_clk),
    .rst_n              (partition_reset_n[7]),
    .req_valid          (req_valid[15:14]),
    .req_data           (req_data[1023:896]),
    .req_ready          (req_ready[15:14]),
    .req_flush          (req_flush[15:14]),
    .grant_valid        (grant_valid[15:14]),
    .grant_data         (grant_data[767:672]),
    .slot_start         (slot_start),
    .weight_output      (weight_output),
    .weight_value       (weight_value[63:56]),
    .match_valid        (match_valid[15:14]),
    .match_output       (match_output[63:56]),
    .pll_settings_valid (settings_valid[7]),
    .pll_settings       (settings[95:84]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

  // spine chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  grant_cycle: assert property (@(posedge core_clk) disable iff (running !== 1'b1 || stable !== 1'b1)
    grant_valid == 16'd0 || cycle == 4'd12);

endmodule
