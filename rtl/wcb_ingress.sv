// Write pipeline from the ingress port to the store, with the configuration registers.
module wcb_ingress
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [ADDR_BITS-1:0]   in_addr,
  input  logic [BYTES-1:0]       in_be,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [STREAM_BITS-1:0] in_stream,

  input  logic                   drain_request,
  input  logic [COUNT_BITS-1:0]  free_count,

  output logic                   combine_enable,
  output logic [TIMER_BITS-1:0]  timeout,
  output logic                   flush_all,

  output logic [LINE_BITS-1:0]   ingress_line,    // I0

  output logic                   write_valid,     // I1
  output logic [LINE_BITS-1:0]   write_line,
  output logic [STREAM_BITS-1:0] write_stream,
  output logic                   write_strict,
  output logic [BYTES-1:0]       write_be,
  output logic                   write_full,
  input  logic [ROW_BITS-1:0]    write_row,
  input  logic                   write_allocate,

  output logic                   store_write,     // I2
  output logic [ROW_BITS-1:0]    store_row,
  output logic                   store_allocate,
  output logic [BYTES-1:0]       store_be,
  output logic [DATA_BITS-1:0]   store_data,

  output logic                   empty
);

  // I0
  logic                   ingress_valid;
  logic [BYTES-1:0]       ingress_be;
  logic [DATA_BITS-1:0]   ingress_data;
  logic [STREAM_BITS-1:0] ingress_stream;
  logic                   ingress_config;

  // I1
  logic [DATA_BITS-1:0]   write_data;

  // CONFIGURATION
  logic [15:0]            strict;

  logic                   accept;
  logic                   input_config;
  logic                   room;
  logic                   barrier_done;
  logic                   config_apply;
  logic                   advance;
  logic                   ingress_valid_d;
  logic                   ingress_config_d;
  logic [COUNT_BITS-1:0]  free_least;
  logic                   write_valid_d;
  logic                   room_next;

  assign accept = in_valid && in_ready;
  assign input_config = (in_addr[ADDR_BITS-1:6] == CONFIG_LINE) && (|in_be);

  // I0 ADVANCE
  // A beat leaves I0 only while two entries are free, or one with I1 empty, so the
  // allocation in I1 never finds the table full. A configuration packet waits in I0
  // until every entry is free and I1 and I2 are empty.
  assign room = (free_count >= COUNT_BITS'(2)) || ((free_count == COUNT_BITS'(1)) && !write_valid);
  assign barrier_done = (free_count == COUNT_BITS'(ENTRIES)) && !write_valid && !store_write;
  assign config_apply = ingress_valid && ingress_config && barrier_done;
  assign advance = ingress_valid && !ingress_config && room;

  assign ingress_valid_d = accept || (ingress_valid && !advance && !config_apply);
  assign ingress_config_d = accept ? input_config : ingress_config;

  assign flush_all = (ingress_valid && ingress_config) || drain_request;

  // INPUT READY
  // in_ready is raised only when the beat in I0 is sure to leave in the next cycle, so
  // an accepted beat always finds I0 free and needs no skid buffer. A write accepted
  // with in_ready high in the next cycle therefore enters I1 two cycles after its
  // acceptance, which is the order point that lookups rely on. The free count is taken
  // as if I1 allocates now.
  assign free_least = free_count - COUNT_BITS'(write_valid);
  assign write_valid_d = advance && (|ingress_be);
  assign room_next = (free_least >= COUNT_BITS'(2)) || ((free_least == COUNT_BITS'(1)) && !write_valid_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_config <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      ingress_valid <= ingress_valid_d;
      ingress_config <= ingress_config_d;
      in_ready <= !(ingress_valid_d && ingress_config_d) && room_next && !drain_request;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ingress_line <= in_addr[ADDR_BITS-1:6];
      ingress_be <= in_be;
      ingress_data <= in_data;
      ingress_stream <= in_stream;
    end
  end

  // CONFIGURATION REGISTERS
  // A field is written only when all of its bytes are enabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_enable <= COMBINE_RESET;
      timeout <= TIMEOUT_RESET;
      strict <= STRICT_RESET;
    end
    else if (config_apply) begin
      if (ingress_be[0])
        combine_enable <= ingress_data[0];
      if (&ingress_be[3:2])
        timeout <= ingress_data[31:16];
      if (&ingress_be[5:4])
        strict <= ingress_data[47:32];
    end
  end

  // I1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_valid_d;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_line <= ingress_line;
      write_stream <= ingress_stream;
      write_strict <= strict[ingress_stream];
      write_be <= ingress_be;
      write_full <= &ingress_be;
      write_data <= ingress_data;
    end
  end

  // I2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_write <= 1'b0;
    else
      store_write <= write_valid;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store_row <= write_row;
      store_allocate <= write_allocate;
      store_be <= write_be;
      store_data <= write_data;
    end
  end

  assign empty = !ingress_valid && !write_valid && !store_write;

endmodule
