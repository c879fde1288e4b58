module sched_queue_engine #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic [15:0]                       phase,
  input  logic [13:0]                       slot_time,
  input  logic [13:0]                       slot_previous,

  input  logic [1:0]                        match_valid,
  input  logic [7:0]                        match_output,

  input  logic [1:0]                        cell_valid,
  input  logic [1:0][3:0]                   cell_output,
  input  logic [1:0][2:0]                   cell_class,
  input  logic [1:0][40:0]                  cell_handle,

  input  logic [1:0][NUM_CLASSES-1:0][11:0] offsets,

  output logic [1:0]                        grant_load,
  output logic [1:0][47:0]                  grant_word,

  output logic                              state_enable,
  output logic                              state_write,
  output logic [7:0]                        state_address,
  output logic [31:0]                       state_write_data,
  input  logic [31:0]                       state_read_data,

  output logic [1:0]                        descriptor_enable,
  output logic [1:0]                        descriptor_write,
  output logic [1:0][7:0]                   descriptor_address,
  output logic [1:0][63:0]                  descriptor_write_data,
  input  logic [1:0][63:0]                  descriptor_read_data,

  output logic                              deadline_read,
  output logic [4:0]                        deadline_read_address,
  input  logic [NUM_CLASSES-1:0][13:0]      deadline_read_data,
  output logic                              deadline_write,
  output logic [4:0]                        deadline_write_address,
  output logic [NUM_CLASSES-1:0]            deadline_write_classes,
  output logic [13:0]                       deadline_write_value,

  input  logic [1:0]                        age_read,
  input  logic [1:0][7:0]                   age_entry,
  output logic [1:0]                        age_clear,
  output logic [1:0][7:0]                   age_clear_entry,
  output logic [1:0][7:0]                   age_lookup_entry,
  input  logic [1:0]                        age_lookup,

  input  logic                              sweep_read,
  input  logic                              sweep_write,
  input  logic [4:0]                        sweep_address,
  input  logic [NUM_CLASSES-1:0]            sweep_write_classes,
  input  logic [13:0]                       sweep_write_value,
  output logic [NUM_CLASSES-1:0]            sweep_valid
);

  // matches waiting for the next slot
  logic [1:0]                   pending_valid;
  logic [1:0][3:0]              pending_output;
  logic                         source_valid;
  logic [3:0]                   source_output;

  // dequeue contexts
  logic [1:0]                   dequeue_valid;
  logic [1:0][3:0]              dequeue_output;
  logic [1:0][2:0]              dequeue_class;
  logic [1:0][11:0]             dequeue_offset;
  logic [1:0][7:0]              dequeue_head;
  logic [1:0][7:0]              dequeue_tail;
  logic [1:0][8:0]              dequeue_count;
  logic [1:0][7:0]              dequeue_next;
  logic [1:0]                   dequeue_more;
  logic [1:0][13:0]             dequeue_head_deadline;
  logic [1:0][13:0]             dequeue_deadline;

  // enqueue contexts
  logic [1:0][7:0]              enqueue_entry;
  logic [1:0]                   enqueue_linked;
  logic [1:0][7:0]              enqueue_head;
  logic [1:0][7:0]              enqueue_tail;
  logic [1:0][8:0]              enqueue_count;
  logic [1:0][13:0]             enqueue_head_deadline;
  logic [1:0][13:0]             enqueue_deadline;
  logic [1:0]                   target_valid;

  // free lists
  logic [1:0]                   allocate;
  logic [1:0]                   free;
  logic [1:0][7:0]              free_head;
  logic [1:0]                   list_only;
  logic [1:0][7:0]              fresh_entry;

  // class queue validity, indexed by {port, output}
  logic [31:0][NUM_CLASSES-1:0] queue_valid;

  // earliest deadline choice
  logic                         selector_load;
  logic [NUM_CLASSES-1:0]       selector_valid;
  logic [2:0]                   choice;
  logic                         choice_valid;

  // memory port requests
  logic [1:0]                   state_dequeue_read;
  logic [1:0]                   state_dequeue_write;
  logic [1:0]                   state_enqueue_read;
  logic [1:0]                   state_enqueue_write;
  logic [1:0]                   descriptor_pop;
  logic [1:0]                   descriptor_new;
  logic [1:0]                   descriptor_head;
  logic [1:0]                   descriptor_next;
  logic [1:0]                   descriptor_free;
  logic [1:0]                   descriptor_tail;
  logic [1:0]                   descriptor_link;
  logic [1:0]                   deadline_dequeue_read;
  logic [1:0]                   deadline_dequeue_write;
  logic [1:0]                   deadline_enqueue_write;

  // the match window of a slot closes in cycle 1, when port 0 reads its deadline words
  assign source_valid = match_valid[0] | pending_valid[0];
  assign source_output = match_valid[0] ? match_output[3:0] : pending_output[0];

  // operation contexts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= '0;
      pending_output <= '0;
      dequeue_valid <= '0;
      dequeue_output <= '0;
      dequeue_class <= '0;
      dequeue_offset <= '0;
      dequeue_head <= '0;
      dequeue_tail <= '0;
      dequeue_count <= '0;
      dequeue_next <= '0;
      dequeue_deadline <= '0;
      enqueue_entry <= '0;
      enqueue_linked <= '0;
      enqueue_head <= '0;
      enqueue_tail <= '0;
      enqueue_count <= '0;
      enqueue_deadline <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (phase[1]) begin
          pending_valid[p] <= 1'b0;
          dequeue_valid[p] <= match_valid[p] | pending_valid[p];
          dequeue_output[p] <= match_valid[p] ? match_output[4*p +: 4] : pending_output[p];
        end else if (match_valid[p]) begin
          pending_valid[p] <= 1'b1;
          pending_output[p] <= match_output[4*p +: 4];
        end

        // dequeue: class chosen
        if (phase[4 + p]) begin
          dequeue_valid[p] <= dequeue_valid[p] & choice_valid;
          dequeue_class[p] <= choice;
          dequeue_offset[p] <= offsets[p][choice];
        end

        // dequeue: class queue state
        if (phase[5 + p]) begin
          dequeue_head[p] <= state_read_data[7:0];
          dequeue_tail[p] <= state_read_data[15:8];
          dequeue_count[p] <= state_read_data[24:16];
        end

        // dequeue: head descriptor
        if (phase[6 + p])
          dequeue_next[p] <= descriptor_read_data[p][7:0];

        // dequeue: deadline of the new head
        if (phase[7 + p])
          dequeue_deadline[p] <= dequeue_head_deadline[p];

        // enqueue: entry
        if (phase[3 + p]) begin
          enqueue_entry[p] <= list_only[p] ? free_head[p] : fresh_entry[p];
        end

        // enqueue: target queue state
        if (phase[8 + p])
          enqueue_linked[p] <= target_valid[p];

        if (phase[9 + p]) begin
          enqueue_head[p] <= state_read_data[7:0];
          enqueue_tail[p] <= state_read_data[15:8];
          enqueue_count[p] <= state_read_data[24:16];
          enqueue_deadline[p] <= enqueue_head_deadline[p];
        end
      end
    end
  end

  // queue validity
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (phase[6 + p] && dequeue_valid[p] && !dequeue_more[p])
          queue_valid[{1'(p), dequeue_output[p]}][dequeue_class[p]] <= 1'b0;
        if (phase[10 + p] && cell_valid[p] && !enqueue_linked[p])
          queue_valid[{1'(p), cell_output[p]}][cell_class[p]] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++)
      target_valid[p] = queue_valid[{1'(p), cell_output[p]}][cell_class[p]];
  end

  assign sweep_valid = queue_valid[sweep_address];

  // head deadlines, registered before the write
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [13:0] arrival;
      logic [13:0] age;
      logic        overdue;

      arrival = descriptor_read_data[p][62:49];
      age = slot_time - arrival;
      overdue = age_lookup[p] | age[13] | age[12];
      dequeue_more[p] = dequeue_count[p] != 9'd1;
      dequeue_head_deadline[p] = overdue ? {slot_time[13:12] - 2'd1, slot_time[11:0]}
                                         : arrival + {2'd0, dequeue_offset[p]};
      enqueue_head_deadline[p] = slot_previous + {2'd0, offsets[p][cell_class[p]]};
    end
  end

  // earliest deadline choice, port 0 in cycle 2 and port 1 in cycle 3
  assign selector_load = phase[2] | phase[3];
  assign selector_valid = phase[2] ? (queue_valid[{1'b0, dequeue_output[0]}] & {NUM_CLASSES{dequeue_valid[0]}})
                                   : (queue_valid[{1'b1, dequeue_output[1]}] & {NUM_CLASSES{dequeue_valid[1]}});

  sched_deadline_selector #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_selector (
    .clk          (clk),
    .reset_n      (reset_n),
    .load         (selector_load),
    .slot_time    (slot_time),
    .deadlines    (deadline_read_data),
    .valid        (selector_valid),
    .choice       (choice),
    .choice_valid (choice_valid)
  );

  // free lists
  for (genvar p = 0; p < 2; p++) begin : g_buffer
    assign allocate[p] = phase[4 + p] & cell_valid[p];
    assign free[p] = phase[7 + p] & dequeue_valid[p];

    sched_buffer_manager u_buffer (
      .clk         (clk),
      .reset_n     (reset_n),
      .allocate    (allocate[p]),
      .pop_next    (descriptor_read_data[p][7:0]),
      .free        (free[p]),
      .free_entry  (dequeue_head[p]),
      .free_head   (free_head[p]),
      .list_only   (list_only[p]),
      .fresh_entry (fresh_entry[p])
    );
  end

  // descriptor aging
  assign age_clear = allocate;
  assign age_clear_entry = enqueue_entry;
  assign age_lookup_entry = dequeue_next;

  // grants
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant_load[p] = phase[6 + p] & dequeue_valid[p];
      grant_word[p] = {dequeue_class[p], dequeue_output[p], descriptor_read_data[p][48:8]};
    end
  end

  // queue state port: dequeue reads 4+p and writes 6+p, enqueue reads 8+p and writes 10+p
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      state_dequeue_read[p] = phase[4 + p] & dequeue_valid[p] & choice_valid;
      state_dequeue_write[p] = phase[6 + p] & dequeue_valid[p] & dequeue_more[p];
      state_enqueue_read[p] = phase[8 + p] & cell_valid[p] & target_valid[p];
      state_enqueue_write[p] = phase[10 + p] & cell_valid[p];
    end
  end

  always_comb begin
    state_enable = |{state_dequeue_read, state_dequeue_write, state_enqueue_read, state_enqueue_write};
    state_write = |{state_dequeue_write, state_enqueue_write};
    state_address = 8'd0;
    state_write_data = 32'd0;
    for (int p = 0; p < 2; p++) begin
      state_address |= {8{state_dequeue_read[p]}} & {1'(p), dequeue_output[p], choice};
      state_address |= {8{state_dequeue_write[p]}} & {1'(p), dequeue_output[p], dequeue_class[p]};
      state_address |= {8{state_enqueue_read[p] | state_enqueue_write[p]}} & {1'(p), cell_output[p], cell_class[p]};
      state_write_data |= {32{state_dequeue_write[p]}}
                        & {7'd0, dequeue_count[p] - 9'd1, dequeue_tail[p], descriptor_read_data[p][7:0]};
      state_write_data |= {32{state_enqueue_write[p] & enqueue_linked[p]}}
                        & {7'd0, enqueue_count[p] + 9'd1, enqueue_entry[p], enqueue_head[p]};
      state_write_data |= {32{state_enqueue_write[p] & !enqueue_linked[p]}}
                        & {7'd0, 9'd1, enqueue_entry[p], enqueue_entry[p]};
    end
  end

  // descriptor ports, cycles counted from 3+p: pop, new, head, next, free, idle, tail, link
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      descriptor_pop[p] = phase[3 + p] & cell_valid[p] & list_only[p];
      descriptor_new[p] = phase[4 + p] & cell_valid[p];
      descriptor_head[p] = phase[5 + p] & dequeue_valid[p];
      descriptor_next[p] = phase[6 + p] & dequeue_valid[p] & dequeue_more[p];
      descriptor_free[p] = phase[7 + p] & dequeue_valid[p];
      descriptor_tail[p] = phase[9 + p] & cell_valid[p] & enqueue_linked[p];
      descriptor_link[p] = phase[10 + p] & cell_valid[p] & enqueue_linked[p];

      descriptor_enable[p] = descriptor_pop[p] | descriptor_new[p] | descriptor_head[p] | descriptor_next[p]
                           | descriptor_free[p] | descriptor_tail[p] | descriptor_link[p] | age_read[p];
      descriptor_write[p] = descriptor_new[p] | descriptor_free[p] | descriptor_link[p];

      descriptor_address[p] = ({8{descriptor_pop[p]}} & free_head[p])
                            | ({8{descriptor_new[p]}} & enqueue_entry[p])
                            | ({8{descriptor_head[p]}} & state_read_data[7:0])
                            | ({8{descriptor_next[p]}} & descriptor_read_data[p][7:0])
                            | ({8{descriptor_free[p]}} & dequeue_head[p])
                            | ({8{descriptor_tail[p]}} & state_read_data[15:8])
                            | ({8{descriptor_link[p]}} & enqueue_tail[p])
                            | ({8{age_read[p]}} & age_entry[p]);

      descriptor_write_data[p] = ({64{descriptor_new[p]}} & {1'b0, slot_previous, cell_handle[p], 8'd0})
                               | ({64{descriptor_free[p]}} & {56'd0, free_head[p]})
                               | ({64{descriptor_link[p]}} & {descriptor_read_data[p][63:8], enqueue_entry[p]});
    end
  end

  // deadline register files: reads in 1 and 2, writes in 8 to 11, sweep reads in 13 and writes in 15
  always_comb begin
    deadline_dequeue_read[0] = phase[1] & source_valid;
    deadline_dequeue_read[1] = phase[2] & dequeue_valid[1];
    for (int p = 0; p < 2; p++) begin
      deadline_dequeue_write[p] = phase[8 + p] & dequeue_valid[p] & dequeue_more[p];
      deadline_enqueue_write[p] = phase[10 + p] & cell_valid[p] & !enqueue_linked[p];
    end

    deadline_read = (|deadline_dequeue_read) | sweep_read;
    deadline_read_address = ({5{deadline_dequeue_read[0]}} & {1'b0, source_output})
                          | ({5{deadline_dequeue_read[1]}} & {1'b1, dequeue_output[1]})
                          | ({5{sweep_read}} & sweep_address);

    deadline_write = (|deadline_dequeue_write) | (|deadline_enqueue_write) | sweep_write;
    deadline_write_address = {5{sweep_write}} & sweep_address;
    deadline_write_classes = {NUM_CLASSES{sweep_write}} & sweep_write_classes;
    deadline_write_value = {14{sweep_write}} & sweep_write_value;
    for (int p = 0; p < 2; p++) begin
      deadline_write_address |= {5{deadline_dequeue_write[p]}} & {1'(p), dequeue_output[p]};
      deadline_write_address |= {5{deadline_enqueue_write[p]}} & {1'(p), cell_output[p]};
      deadline_write_classes |= {NUM_CLASSES{deadline_dequeue_write[p]}} & (NUM_CLASSES'(1) << dequeue_class[p]);
      deadline_write_classes |= {NUM_CLASSES{deadline_enqueue_write[p]}} & (NUM_CLASSES'(1) << cell_class[p]);
      deadline_write_value |= {14{deadline_dequeue_write[p]}} & dequeue_deadline[p];
      deadline_write_value |= {14{deadline_enqueue_write[p]}} & enqueue_deadline[p];
    end
  end

  // checks
  function automatic logic at_most_one(input logic [15:0] requests);
    return (requests & (requests - 16'd1)) == 16'd0;
  endfunction

  logic was_reset;

  always_ff @(posedge clk) begin
    was_reset <= !reset_n;
  end

  // assertions start once a reset of eight cycles has been seen, never from the power-up state. The reset
  // reaches this unit through three stages without a reset of their own (one in the spine, two here), so a
  // random start can hold it low for up to three edges while other units still hold random state; eight
  // edges low in a row include at least five of a real reset, which every unit sees at the same edges.
  localparam logic [3:0] ARM_EDGES = 4'd8;
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n)
      reset_edges <= 4'd0;
    else if (reset_edges != ARM_EDGES)
      reset_edges <= reset_edges + 4'd1;
    if (!reset_n && reset_edges >= ARM_EDGES - 4'd1)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      validity_clear_after_reset: assert (!was_reset
                                          || (queue_valid == '0 && pending_valid == '0 && dequeue_valid == '0));
      one_state_access: assert (at_most_one(16'({state_dequeue_read, state_dequeue_write,
                                                  state_enqueue_read, state_enqueue_write})));
      one_deadline_read: assert (at_most_one(16'({deadline_dequeue_read, sweep_read})));
      one_deadline_write: assert (at_most_one(16'({deadline_dequeue_write, deadline_enqueue_write, sweep_write})));
      deadline_read_bypass: assert (!(deadline_read && deadline_write
                                      && deadline_read_address == deadline_write_address));
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_check
    always_ff @(posedge clk) begin
      if (reset_n && checks_armed) begin
        one_descriptor_access: assert (at_most_one(16'({descriptor_pop[p], descriptor_new[p],
                                                         descriptor_head[p], descriptor_next[p],
                                                         descriptor_free[p], descriptor_tail[p],
                                                         descriptor_link[p], age_read[p]})));
        no_dequeue_of_empty_voq: assert (!(phase[4 + p] && dequeue_valid[p] && !choice_valid));
        no_dequeue_of_empty_queue: assert (!(phase[5 + p] && dequeue_valid[p] && state_read_data[24:16] == 9'd0));
        single_entry_queue: assert (!(phase[5 + p] && dequeue_valid[p]
                                      && ((state_read_data[24:16] == 9'd1)
                                          != (state_read_data[7:0] == state_read_data[15:8]))));
        tail_not_freed: assert (!(descriptor_tail[p] && dequeue_valid[p]
                                  && state_read_data[15:8] == dequeue_head[p]));
        sweep_after_dequeue: assert (!((sweep_read || sweep_write) && dequeue_valid[p]
                                       && sweep_address == {1'(p), dequeue_output[p]} && |phase[8 + p:1 + p]));
        sweep_after_enqueue: assert (!((sweep_read || sweep_write) && cell_valid[p]
                                       && sweep_address == {1'(p), cell_output[p]} && |phase[10 + p:3 + p]));
      end
    end
  end

endmodule
