// March C- engine that tests all nine store macros in parallel at core clock speed.
module wcb_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_request,
  output logic         drain_request,
  input  logic         core_idle,
  output logic         active,
  output logic         store_write,
  output logic         store_read,
  output logic [5:0]   store_row,
  output logic         store_value,
  input  logic [575:0] store_read_data,
  output logic [10:0]  status
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FINISH
  } state_t;

  state_t       state;
  logic [1:0]   settle_count;     // cycles since reset release
  logic         request_q;
  logic         start;
  logic [1:0]   wait_count;

  logic [2:0]   element;          // March C- element 0 to 5
  logic         phase;            // 0: read, 1: write, in the read-write elements
  logic         last_op;
  logic [2:0]   next_element;
  logic         next_phase;
  logic [5:0]   next_row;
  logic         next_read;
  logic         next_write;

  logic         check_valid;
  logic         check_value;
  logic [71:0]  byte_mismatch;    // one bit per byte of the nine read words
  logic         mismatch_valid;
  logic [8:0]   fail;

  // START DETECTION
  // The synchronizer in front clears with the core reset, so its output reads 0 for two
  // cycles after the release. Ignore it until then, so that a run bit left at 1 has to be
  // seen at 0 before a rise can start a run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      request_q <= 1'b1;
    end
    else begin
      if (settle_count != 2'd3)
        settle_count <= settle_count + 2'd1;
      request_q <= (settle_count == 2'd3) ? run_request : 1'b1;
    end
  end

  assign start = run_request && !request_q && (state == IDLE);

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. Reads and writes
  // of one row use consecutive cycles, because the macro returns X for a read and a write
  // of one row at the same edge.
  always_comb begin
    last_op = 1'b0;
    next_element = element;
    next_phase = 1'b0;
    next_row = store_row;
    if (element != 3'd0 && element != 3'd5 && phase == 1'b0) begin
      next_phase = 1'b1;
    end
    else if (element == 3'd3 || element == 3'd4) begin
      if (store_row == 6'd0) begin
        next_element = element + 3'd1;
        next_row = (element == 3'd3) ? 6'd63 : 6'd0;
      end
      else begin
        next_row = store_row - 6'd1;
      end
    end
    else begin
      if (store_row == 6'd63) begin
        last_op = (element == 3'd5);
        next_element = element + 3'd1;
        next_row = (element == 3'd2) ? 6'd63 : 6'd0;
      end
      else begin
        next_row = store_row + 6'd1;
      end
    end
    next_read = (next_element == 3'd5) || (next_element != 3'd0 && !next_phase);
    next_write = (next_element == 3'd0) || (next_element != 3'd5 && next_phase);
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      drain_request <= 1'b0;
      active <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      store_write <= 1'b0;
      store_read <= 1'b0;
      store_row <= '0;
      store_value <= 1'b0;
      status <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            wait_count <= '0;
            drain_request <= 1'b1;
            status <= '0;
          end
        end

        // The core needs a few cycles to stop its ports, so core_idle is trusted only after them.
        DRAIN: begin
          if (wait_count != 2'd3)
            wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3 && core_idle) begin
            state <= MARCH;
            active <= 1'b1;
            element <= '0;
            phase <= 1'b0;
            store_write <= 1'b1;
            store_read <= 1'b0;
            store_row <= '0;
            store_value <= 1'b0;
          end
        end

        MARCH: begin
          element <= next_element;
          phase <= next_phase;
          store_row <= next_row;
          store_value <= next_element[0];
          store_write <= next_write && !last_op;
          store_read <= next_read && !last_op;
          if (last_op) begin
            state <= FINISH;
            wait_count <= '0;
          end
        end

        // Wait for the last read to pass the compare pipeline.
        FINISH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= IDLE;
            drain_request <= 1'b0;
            active <= 1'b0;
            status <= {fail, ~|fail, 1'b1};
          end
        end
      endcase
    end
  end

  // COMPARE
  // Read data arrives one cycle after the read. The compare is split per byte and
  // registered, then reduced per macro in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      mismatch_valid <= 1'b0;
      byte_mismatch <= '0;
    end
    else begin
      check_valid <= store_read && active;
      check_value <= ~store_value;
      mismatch_valid <= check_valid;
      for (int b = 0; b < 72; b++) begin
        byte_mismatch[b] <= check_valid && (store_read_data[8*b +: 8] != {8{check_value}});
      end
    end
  end

  // FAIL FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end
    else if (start) begin
      fail <= '0;
    end
    else if (mismatch_valid) begin
      for (int k = 0; k < 9; k++) begin
        fail[k] <= fail[k] || (|byte_mismatch[8*k +: 8]);
      end
    end
  end

endmodule
