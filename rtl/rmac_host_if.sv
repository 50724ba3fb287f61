// Host interface: fill requests and host writes in slot order, and fill data intake control.
module rmac_host_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_rst,

  // FILL DATA PORT
  input  logic        fd_valid,
  input  logic [6:0]  fd_tag,
  input  logic        fd_err,
  output logic        fd_ready,
  output logic        fill_load,           // fill data register load
  output logic        fill_full,
  output logic [6:0]  fill_tag,
  output logic        fill_err,
  input  logic        fill_release,

  // QUEUE INPUT FROM THE COMPARE STAGE
  input  logic        push_slot,           // lookup or write-through read
  input  logic        push_valid,
  input  logic        push_write,
  input  logic [41:0] push_line,
  input  logic [7:0]  push_ctx,
  input  logic [1:0]  push_tc,
  input  logic [6:0]  push_tag,
  output logic [3:0]  queue_count,
  output logic        write_busy,          // host write data register in use

  // FILL REQUEST PORT
  input  logic        fr_ready,
  output logic        fr_valid,
  output logic [47:6] fr_addr,
  output logic [7:0]  fr_ctx,
  output logic [1:0]  fr_tc,
  output logic [6:0]  fr_tag,

  // HOST WRITE PORT
  input  logic        hw_ready,
  output logic        hw_valid,
  output logic [47:6] hw_addr,
  output logic [7:0]  hw_ctx
);

  localparam int STORE_DEPTH = 7;          // the head register is the eighth entry

  // FILL DATA INTAKE
  logic        fill_full_next;

  assign fill_load = fd_valid && fd_ready;
  assign fill_full_next = (fill_full && !fill_release) || fill_load;

  always_ff @(posedge clk) begin
    if (early_rst) begin
      fd_ready <= 1'b0;
    end else begin
      fd_ready <= !fill_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full <= 1'b0;
    end else begin
      fill_full <= fill_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_tag <= fd_tag;
      fill_err <= fd_err;
    end
  end

  // DESCRIPTOR STORE
  logic        store_write [STORE_DEPTH];
  logic [41:0] store_line [STORE_DEPTH];
  logic [7:0]  store_ctx [STORE_DEPTH];
  logic [1:0]  store_tc [STORE_DEPTH];
  logic [6:0]  store_tag [STORE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  store_count;
  logic        head_valid;
  logic        head_pop;
  logic        head_load;

  // The slot at the write pointer is free, so it is written on every candidate slot
  // and only the pointer waits for the late push decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (push_slot && write_pointer == 3'(i)) begin
        store_write[i] <= push_write;
        store_line[i] <= push_line;
        store_ctx[i] <= push_ctx;
        store_tc[i] <= push_tc;
        store_tag[i] <= push_tag;
      end
    end
  end

  assign head_valid = fr_valid || hw_valid;
  assign head_pop = (fr_valid && fr_ready) || (hw_valid && hw_ready);
  assign head_load = (!head_valid || head_pop) && store_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer == 3'(STORE_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_load) begin
        read_pointer <= read_pointer == 3'(STORE_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      store_count <= store_count + {2'b0, push_valid} - {2'b0, head_load};
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      hw_valid <= 1'b0;
    end else if (head_load) begin
      fr_valid <= !store_write[read_pointer];
      hw_valid <= store_write[read_pointer];
    end else if (head_pop) begin
      fr_valid <= 1'b0;
      hw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      fr_addr <= store_line[read_pointer];
      fr_ctx <= store_ctx[read_pointer];
      fr_tc <= store_tc[read_pointer];
      fr_tag <= store_tag[read_pointer];
      hw_addr <= store_line[read_pointer];
      hw_ctx <= store_ctx[read_pointer];
    end
  end

  assign queue_count = {1'b0, store_count} + {3'b0, head_valid};

  // HOST WRITE DATA REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      write_busy <= 1'b0;
    end else if (push_valid && push_write) begin
      write_busy <= 1'b1;
    end else if (hw_valid && hw_ready) begin
      write_busy <= 1'b0;
    end
  end

  // ASSERTIONS
  a_store_room: assert property (@(posedge clk) disable iff (rst) !push_slot || store_count != 3'(STORE_DEPTH));
  a_queue_room: assert property (@(posedge clk) disable iff (rst) queue_count <= 4'd8);
  a_one_write: assert property (@(posedge clk) disable iff (rst) !(push_valid && push_write) || !write_busy);

endmodule
