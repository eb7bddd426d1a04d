// Result port with its output register and a two-entry buffer.
module result_egress
  import cancrinite_pkg::*;
(
  input  logic                                     clk,          // egress gated clock
  input  logic                                     rst_n,
  input  logic                                     read_valid,
  input  logic [DIGEST_WIDTH+DESCRIPTOR_WIDTH-1:0] read_data,
  input  logic                                     read_duplicate,
  input  logic                                     res_ready,
  output logic                                     res_valid,
  output logic [DIGEST_WIDTH-1:0]                  res_digest,
  output logic [DESCRIPTOR_WIDTH-1:0]              res_descriptor,
  output logic                                     res_duplicate,
  output logic                                     transfer,
  output logic                                     clock_enable
);

  localparam int RESULT_WIDTH = DIGEST_WIDTH + DESCRIPTOR_WIDTH + 1;
  localparam int BUFFER_DEPTH = 2;

  logic [RESULT_WIDTH-1:0] incoming;
  logic                    output_valid_q;
  logic [RESULT_WIDTH-1:0] output_data_q;
  logic [RESULT_WIDTH-1:0] buffer_data_q [BUFFER_DEPTH];
  logic                    buffer_read_q;
  logic                    buffer_write_q;
  logic [1:0]              buffer_count_q;
  logic                    buffer_empty;
  logic                    output_free;
  logic                    buffer_push;
  logic                    buffer_pop;
  logic                    transfer_q;

  assign incoming     = {read_duplicate, read_data};
  assign buffer_empty = buffer_count_q == 2'd0;

  // OUTPUT REGISTER
  // res_ready drives only this load select and the buffer pointers. The source select
  // comes from flops.
  assign output_free = !output_valid_q | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid_q <= 1'b0;
    else if (output_free)
      output_valid_q <= !buffer_empty | read_valid;
  end

  always_ff @(posedge clk) begin
    if (output_free && (!buffer_empty || read_valid))
      output_data_q <= buffer_empty ? incoming : buffer_data_q[buffer_read_q];
  end

  // BUFFER
  // A store read is written into the free buffer slot whenever the output register is
  // occupied, without waiting for res_ready. The write pointer moves only when the result
  // stays in the buffer.
  assign buffer_pop  = output_free & !buffer_empty;
  assign buffer_push = read_valid & (!output_free | !buffer_empty);

  always_ff @(posedge clk) begin
    if (read_valid && output_valid_q)
      buffer_data_q[buffer_write_q] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_q  <= 1'b0;
      buffer_write_q <= 1'b0;
      buffer_count_q <= '0;
    end else begin
      if (buffer_pop)
        buffer_read_q <= !buffer_read_q;
      if (buffer_push)
        buffer_write_q <= !buffer_write_q;
      buffer_count_q <= buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};
    end
  end

  // TRANSFER
  always_ff @(posedge clk) begin
    if (!rst_n)
      transfer_q <= 1'b0;
    else
      transfer_q <= res_valid & res_ready;
  end

  assign res_valid      = output_valid_q & rst_n;
  assign res_digest     = output_data_q[DIGEST_WIDTH-1:0];
  assign res_descriptor = output_data_q[DIGEST_WIDTH +: DESCRIPTOR_WIDTH];
  // The flag reads low between results, because the output register has no reset and a
  // control output must not be unknown after reset.
  assign res_duplicate  = output_data_q[RESULT_WIDTH-1] & res_valid;
  assign transfer       = transfer_q;

  // CLOCK ENABLE
  assign clock_enable = !rst_n
                      | read_valid
                      | output_valid_q
                      | !buffer_empty
                      | transfer_q;

endmodule
