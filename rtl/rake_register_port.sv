// Register port, clk_reg side of the four-phase handshake
//
// An access from the master is held in registers and signalled to clk_core by a request
// level. The core's acknowledge level comes back through a two-flop synchronizer whose
// first stage the core reset clears at once.
// The internal request follows reg_req until the master releases it, and a new access
// waits until the core has dropped its acknowledge.
module rake_register_port (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        ack_rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // Acknowledge synchronizer
  // Either reset clears the first stage at once and only the clk_reg reset clears the
  // second, so the core reset reaches the handshake registers through the second stage.
  logic ack_meta;
  logic ack_synced;

  always_ff @(posedge clk_reg or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      ack_meta <= 1'b0;
    end else begin
      ack_meta <= core_ack;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      ack_synced <= 1'b0;
    end else begin
      ack_synced <= ack_meta;
    end
  end

  // Handshake: idle (request 0, ack 0), waiting (1, 0), acknowledged (1, 1)
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (!request) begin
      if (reg_req && !ack_synced) begin
        request <= 1'b1;
      end
    end else if (!reg_ack) begin
      if (ack_synced) begin
        reg_ack <= 1'b1;
        if (!request_write) begin
          reg_rdata <= core_rdata;
        end
      end
    end else if (!reg_req) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end
  end

  // Access held for the core side
  always_ff @(posedge clk_reg) begin
    if (!request) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
