module spine_pll_control (
  input  logic        core_clk,
  input  logic        ref_clk,
  input  logic        core_rst_n,
  input  logic        ref_rst_n,
  input  logic        reset_n,
  input  logic [7:0]  settings_valid,
  input  logic [95:0] settings,
  input  logic        lock,
  output logic [11:0] control,
  output logic        busy,
  output logic        stable
);

  logic        select_valid;
  logic [11:0] select_word;
  logic        request;
  logic [11:0] transfer_word;
  logic        acknowledge;

  spine_settings_select u_settings_select (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .settings_valid (settings_valid),
    .settings       (settings),
    .select_valid   (select_valid),
    .select_word    (select_word)
  );

  spine_settings_transfer u_settings_transfer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .select_valid  (select_valid),
    .select_word   (select_word),
    .acknowledge   (acknowledge),
    .request       (request),
    .transfer_word (transfer_word),
    .busy          (busy)
  );

  spine_pll_reference u_pll_reference (
    .clk           (ref_clk),
    .rst_n         (ref_rst_n),
    .request       (request),
    .transfer_word (transfer_word),
    .lock          (lock),
    .control       (control),
    .acknowledge   (acknowledge),
    .stable        (stable)
  );

endmodule
