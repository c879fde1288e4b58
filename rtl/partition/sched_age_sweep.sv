module sched_age_sweep #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] phase,
  input  logic [13:0] slot_time,
  output logic        read,
  output logic [7:0]  read_entry,
  input  logic [13:0] read_arrival,
  input  logic        clear,
  input  logic [7:0]  clear_entry,
  input  logic [7:0]  lookup_entry,
  output logic        lookup_aged
);

  logic [7:0]   pointer;
  logic [255:0] aged;
  logic         check;
  logic [13:0]  age;
  logic         set;

  // one descriptor per slot, in an idle cycle of the port
  assign read = phase[(13 + PORT) % 16];
  assign read_entry = pointer;
  assign check = phase[(14 + PORT) % 16];
  assign age = slot_time - read_arrival;
  assign set = check & (age[13] | age[12]);

  always_ff @(posedge clk) begin
    if (!reset_n)
      pointer <= 8'd0;
    else if (check)
      pointer <= pointer + 8'd1;
  end

  // an allocation on the edge of a set wins, because its descriptor is newer than the one read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aged <= '0;
    end else begin
      if (set)
        aged[pointer] <= 1'b1;
      if (clear)
        aged[clear_entry] <= 1'b0;
    end
  end

  assign lookup_aged = aged[lookup_entry];

endmodule
