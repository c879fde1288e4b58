module input_scheduler #(
  parameter int NUM_CLASSES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   req_valid,
  input  logic [127:0] req_data,
  output logic [1:0]   req_ready,
  output logic [1:0]   req_flush,
  output logic [1:0]   grant_valid,
  output logic [95:0]  grant_data,
  input  logic         slot_start,
  input  logic [3:0]   weight_output,
  output logic [7:0]   weight_value,
  input  logic [1:0]   match_valid,
  input  logic [7:0]   match_output,
  output logic         pll_settings_valid,
  output logic [11:0]  pll_settings,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int REGFILES = (NUM_CLASSES + 2) / 3;

  // reset copies: timer, intakes, settings, offsets, engine, age sweeps, deadline sweep, lengths, grants, matches
  localparam int RESETS = 14;

  logic [RESETS-1:0]                 reset_n;
  logic                              test_enable;
  logic [15:0]                       phase;
  logic [13:0]                       slot_time;
  logic [13:0]                       slot_previous;

  logic [1:0]                        match_valid_q;
  logic [7:0]                        match_output_q;

  logic [1:0]                        cell_valid;
  logic [1:0][3:0]                   cell_output;
  logic [1:0][2:0]                   cell_class;
  logic [1:0][40:0]                  cell_handle;
  logic [1:0]                        offset_valid;
  logic [1:0][2:0]                   offset_class;
  logic [1:0][11:0]                  offset_value;
  logic [1:0]                        settings_valid;
  logic [1:0][11:0]                  settings_value;
  logic [1:0][NUM_CLASSES-1:0][11:0] offsets;

  logic [1:0]                        grant_load;
  logic [1:0][47:0]                  grant_word;

  logic                              state_enable;
  logic                              state_write;
  logic [7:0]                        state_address;
  logic [31:0]                       state_write_data;
  logic [31:0]                       state_read_data;

  logic [1:0]                        descriptor_enable;
  logic [1:0]                        descriptor_write;
  logic [1:0][7:0]                   descriptor_address;
  logic [1:0][63:0]                  descriptor_write_data;
  logic [1:0][63:0]                  descriptor_read_data;

  logic                              deadline_read;
  logic [4:0]                        deadline_read_address;
  logic [NUM_CLASSES-1:0][13:0]      deadline_read_data;
  logic                              deadline_write;
  logic [4:0]                        deadline_write_address;
  logic [NUM_CLASSES-1:0]            deadline_write_classes;
  logic [13:0]                       deadline_write_value;

  logic [1:0]                        age_read;
  logic [1:0][7:0]                   age_entry;
  logic [1:0]                        age_clear;
  logic [1:0][7:0]                   age_clear_entry;
  logic [1:0][7:0]                   age_lookup_entry;
  logic [1:0]                        age_lookup;

  logic                              sweep_read;
  logic                              sweep_write;
  logic [4:0]                        sweep_address;
  logic [NUM_CLASSES-1:0]            sweep_write_classes;
  logic [13:0]                       sweep_write_value;
  logic [NUM_CLASSES-1:0]            sweep_valid;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // clock gates open for shift
  assign test_enable = scan_en & test_mode;

  sched_reset_stages #(
    .COPIES (RESETS)
  ) u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (reset_n)
  );

  sched_slot_timer u_timer (
    .clk           (clk),
    .reset_n       (reset_n[0]),
    .slot_start    (slot_start),
    .phase         (phase),
    .slot_time     (slot_time),
    .slot_previous (slot_previous)
  );

  // match notifications
  always_ff @(posedge clk) begin
    if (!reset_n[13]) begin
      match_valid_q <= 2'd0;
      match_output_q <= 8'd0;
    end else begin
      match_valid_q <= match_valid;
      match_output_q <= match_output;
    end
  end

  // ports
  for (genvar p = 0; p < 2; p++) begin : g_port
    sched_request_intake #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_intake (
      .clk            (clk),
      .reset_n        (reset_n[1 + p]),
      .test_enable    (test_enable),
      .phase          (phase),
      .request_valid  (req_valid[p]),
      .request_data   (req_data[64*p +: 64]),
      .grant_valid    (grant_valid[p]),
      .request_ready  (req_ready[p]),
      .request_flush  (req_flush[p]),
      .cell_valid     (cell_valid[p]),
      .cell_output    (cell_output[p]),
      .cell_class     (cell_class[p]),
      .cell_handle    (cell_handle[p]),
      .offset_valid   (offset_valid[p]),
      .offset_class   (offset_class[p]),
      .offset_value   (offset_value[p]),
      .settings_valid (settings_valid[p]),
      .settings_value (settings_value[p])
    );

    // offsets change at the end of the slot after acceptance
    sched_class_offsets #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_offsets (
      .clk         (clk),
      .reset_n     (reset_n[4 + p]),
      .test_enable (test_enable),
      .write       (phase[15] & offset_valid[p]),
      .write_class (offset_class[p]),
      .write_value (offset_value[p]),
      .offsets     (offsets[p])
    );

    sched_age_sweep #(
      .PORT (p)
    ) u_age (
      .clk          (clk),
      .reset_n      (reset_n[7 + p]),
      .phase        (phase),
      .slot_time    (slot_time),
      .read         (age_read[p]),
      .read_entry   (age_entry[p]),
      .read_arrival (descriptor_read_data[p][62:49]),
      .clear        (age_clear[p]),
      .clear_entry  (age_clear_entry[p]),
      .lookup_entry (age_lookup_entry[p]),
      .lookup_aged  (age_lookup[p])
    );

    sched_grant_output u_grant (
      .clk           (clk),
      .reset_n       (reset_n[11 + p]),
      .test_enable   (test_enable),
      .release_cycle (phase[11]),
      .load          (grant_load[p]),
      .load_word     (grant_word[p]),
      .grant_valid   (grant_valid[p]),
      .grant_data    (grant_data[48*p +: 48])
    );

    sched_descriptor_ram u_descriptor_ram (
      .clk        (clk),
      .enable     (descriptor_enable[p]),
      .write      (descriptor_write[p]),
      .address    (descriptor_address[p]),
      .write_data (descriptor_write_data[p]),
      .read_data  (descriptor_read_data[p])
    );
  end

  sched_settings_forward u_settings (
    .clk            (clk),
    .reset_n        (reset_n[3]),
    .request_valid  (settings_valid),
    .request_value  (settings_value),
    .settings_valid (pll_settings_valid),
    .settings       (pll_settings)
  );

  sched_queue_engine #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_engine (
    .clk                    (clk),
    .reset_n                (reset_n[6]),
    .phase                  (phase),
    .slot_time              (slot_time),
    .slot_previous          (slot_previous),
    .match_valid            (match_valid_q),
    .match_output           (match_output_q),
    .cell_valid             (cell_valid),
    .cell_output            (cell_output),
    .cell_class             (cell_class),
    .cell_handle            (cell_handle),
    .offsets                (offsets),
    .grant_load             (grant_load),
    .grant_word             (grant_word),
    .state_enable           (state_enable),
    .state_write            (state_write),
    .state_address          (state_address),
    .state_write_data       (state_write_data),
    .state_read_data        (state_read_data),
    .descriptor_enable      (descriptor_enable),
    .descriptor_write       (descriptor_write),
    .descriptor_address     (descriptor_address),
    .descriptor_write_data  (descriptor_write_data),
    .descriptor_read_data   (descriptor_read_data),
    .deadline_read          (deadline_read),
    .deadline_read_address  (deadline_read_address),
    .deadline_read_data     (deadline_read_data),
    .deadline_write         (deadline_write),
    .deadline_write_address (deadline_write_address),
    .deadline_write_classes (deadline_write_classes),
    .deadline_write_value   (deadline_write_value),
    .age_read               (age_read),
    .age_entry              (age_entry),
    .age_clear              (age_clear),
    .age_clear_entry        (age_clear_entry),
    .age_lookup_entry       (age_lookup_entry),
    .age_lookup             (age_lookup),
    .sweep_read             (sweep_read),
    .sweep_write            (sweep_write),
    .sweep_address          (sweep_address),
    .sweep_write_classes    (sweep_write_classes),
    .sweep_write_value      (sweep_write_value),
    .sweep_valid            (sweep_valid)
  );

  sched_deadline_sweep #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_sweep (
    .clk           (clk),
    .reset_n       (reset_n[9]),
    .phase         (phase),
    .slot_time     (slot_time),
    .read          (sweep_read),
    .address       (sweep_address),
    .deadlines     (deadline_read_data),
    .valid         (sweep_valid),
    .write         (sweep_write),
    .write_classes (sweep_write_classes),
    .write_value   (sweep_write_value)
  );

  sched_voq_length u_length (
    .clk           (clk),
    .reset_n       (reset_n[10]),
    .phase         (phase),
    .weight_output (weight_output),
    .weight_value  (weight_value),
    .match_valid   (match_valid_q),
    .match_output  (match_output_q),
    .cell_valid    (cell_valid),
    .cell_output   (cell_output)
  );

  sched_queue_state_ram u_state_ram (
    .clk        (clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // deadline words: classes 3w to 3w+2 in register file w, 14 bits each
  for (genvar w = 0; w < REGFILES; w++) begin : g_regfile
    logic [45:0] read_word;
    logic [45:0] write_mask;
    logic        write_enable;

    for (genvar j = 0; j < 3; j++) begin : g_field
      if (3*w + j < NUM_CLASSES) begin : g_used
        assign write_mask[14*j +: 14] = {14{deadline_write_classes[3*w + j]}};
        assign deadline_read_data[3*w + j] = read_word[14*j +: 14];
      end else begin : g_unused
        assign write_mask[14*j +: 14] = 14'd0;
      end
    end
    assign write_mask[45:42] = 4'd0;
    assign write_enable = deadline_write && write_mask != 46'd0;

    sched_deadline_regfile u_regfile (
      .clk           (clk),
      .read_enable   (deadline_read),
      .read_address  (deadline_read_address),
      .read_data     (read_word),
      .write_enable  (write_enable),
      .write_address (deadline_write_address),
      .write_data    ({4'd0, deadline_write_value, deadline_write_value, deadline_write_value}),
      .write_mask    (write_mask)
    );
  end

endmodule
