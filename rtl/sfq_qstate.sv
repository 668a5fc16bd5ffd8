// Queue-state banks of one engine, with queue q in bank q[0] at word q[7:1] and two even parity bits in each 64-bit word.
// An enqueue reads its word in the cycle it is taken and writes it back three cycles later, and register accesses and the sweep after reset use the cycles that enqueues leave free.
// A weight write reads the word and writes it back with the new weight in the next cycle, or in the one after when an event is taken in between.
// It waits while an event of its queue is between read and write, and an event of its queue taken in between gets the new weight forwarded, so neither update is lost and no event waits.
module sfq_qstate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        busy,
  output logic        sweep,

  input  logic        enq_take,
  input  logic [7:0]  enq_queue,
  output logic [23:0] read_finish,
  output logic [15:0] read_weight,
  output logic        read_parity_error,
  output logic        forward_valid,
  output logic [15:0] forward_weight,

  input  logic        read_valid,
  input  logic [7:0]  read_queue,
  input  logic        write_next,
  input  logic        write_valid,
  input  logic [7:0]  write_queue,
  input  logic [23:0] write_finish,
  input  logic [15:0] write_weight,
  input  logic [13:0] write_length,
  input  logic        write_inject,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [1:0]  access_field,
  input  logic [7:0]  access_queue,
  input  logic [15:0] access_weight,
  output logic        access_done,
  output logic        access_error,
  output logic [23:0] access_data,
  output logic        access_parity_event
);

  localparam logic [1:0] FIELD_WEIGHT = 2'd1;
  localparam logic [1:0] FIELD_FINISH = 2'd2;

  // Finish tag 0, inverse weight 256 and head length 0, with bit 63 set to even out the weight's bit 32.
  localparam logic [63:0] SWEEP_WORD = 64'h8000_0001_0000_0000;

  // initialization sweep
  logic [6:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep       <= 1'b1;
      sweep_count <= '0;
    end else if (sweep) begin
      sweep_count <= sweep_count + 7'd1;
      if (sweep_count == 7'd127) sweep <= 1'b0;
    end
  end

  assign busy = !rst_n || sweep;

  // register access: wait for a free cycle, read, then write for a weight
  logic pending;
  logic reading;
  logic issue;
  logic same_queue_in_flight;
  logic write_early;
  logic write_late;
  logic weight_write;

  assign same_queue_in_flight = read_valid && read_queue == access_queue;
  assign issue = pending && !enq_take && !write_valid && !(access_write && (write_next || same_queue_in_flight));

  // A take in the cycle after the read pushes the write one cycle on, where it is always free, because the next take is 4 cycles away.
  assign write_early  = reading && access_write && !enq_take;
  assign weight_write = write_early || write_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      reading    <= 1'b0;
      write_late <= 1'b0;
    end else begin
      pending    <= access_req || (pending && !issue);
      reading    <= issue;
      write_late <= reading && access_write && enq_take;
    end
  end

  // The event that pushed the write on reads the old word, so its own queue's new weight is handed to the tag unit.
  assign forward_valid  = write_late && read_valid && read_queue == access_queue;
  assign forward_weight = access_weight;

  // read data of the last read, either bank
  logic [1:0][63:0] bank_rdata;
  logic             read_bank;
  logic [63:0]      read_word;

  always_ff @(posedge clk) begin
    if (enq_take) read_bank <= enq_queue[0];
    else if (issue) read_bank <= access_queue[0];
  end

  assign read_word         = bank_rdata[read_bank];
  assign read_finish       = read_word[23:0];
  assign read_weight       = read_word[39:24];
  assign read_parity_error = (^{read_word[62], read_word[31:0]}) || (^{read_word[63], read_word[61:32]});

  // words to write
  logic [63:0] enq_word;
  logic [63:0] weight_word;
  logic [55:0] late_word;

  always_comb begin
    enq_word        = {2'b00, 8'h00, write_length, write_weight, write_finish};
    enq_word[62]    = ^enq_word[31:0] ^ write_inject;
    enq_word[63]    = ^enq_word[61:32];
    weight_word     = {2'b00, 8'h00, read_word[53:40], access_weight, read_word[23:0]};
    weight_word[62] = ^weight_word[31:0];
    weight_word[63] = ^weight_word[61:32];
  end

  logic late_clk;

  sfq_icg u_late_icg (
    .clk         (clk),
    .enable      (reading && access_write && enq_take),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  // the reserved bits are always 0 and are not kept
  always_ff @(posedge late_clk) begin
    late_word <= {weight_word[63:62], weight_word[53:0]};
  end

  // bank ports
  logic [7:0]  port_queue;
  logic [6:0]  port_addr;
  logic [63:0] port_wdata;
  logic        port_read;
  logic        port_write;

  always_comb begin
    port_read  = enq_take || issue;
    port_write = write_valid || weight_write;
    if (enq_take) port_queue = enq_queue;
    else if (write_valid) port_queue = write_queue;
    else port_queue = access_queue;
    if (sweep) port_addr = sweep_count;
    else port_addr = port_queue[7:1];
    if (sweep) port_wdata = SWEEP_WORD;
    else if (write_valid) port_wdata = enq_word;
    else if (write_late) port_wdata = {late_word[55:54], 8'h00, late_word[53:0]};
    else port_wdata = weight_word;
  end

  sfq_sram_sp u_bank0 (
    .clk   (clk),
    .ce    (sweep || ((port_read || port_write) && !port_queue[0])),
    .we    (sweep || (port_write && !port_queue[0])),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (bank_rdata[0])
  );

  sfq_sram_sp u_bank1 (
    .clk   (clk),
    .ce    (sweep || ((port_read || port_write) && port_queue[0])),
    .we    (sweep || (port_write && port_queue[0])),
    .addr  (port_addr),
    .wdata (port_wdata),
    .rdata (bank_rdata[1])
  );

  // answer, two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) access_done <= 1'b0;
    else access_done <= reading;
    access_error <= !access_write && read_parity_error;
    if (access_field == FIELD_WEIGHT) access_data <= {8'h00, read_word[39:24]};
    else if (access_field == FIELD_FINISH) access_data <= read_word[23:0];
    else access_data <= {10'h000, read_word[53:40]};
  end

  assign access_parity_event = reading && read_parity_error;

  // at most one bank access a cycle
  always_ff @(posedge clk) begin
    if (!busy) begin
      assert (3'(enq_take) + 3'(write_valid) + 3'(issue) + 3'(weight_write) <= 3'd1);
    end
  end

endmodule
