// Symbol FIFO with drop-and-flag when full
module rake_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [1:0]  partition_id,

  input  logic        symbol_valid,
  input  logic [3:0]  symbol_slot,
  input  logic [31:0] symbol_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [5:0]  out_user,
  output logic [31:0] out_data,

  input  logic        stat_clear,
  output logic [11:0] stat_overflow
);

  localparam int DEPTH = 16;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic       full;
  logic       push;
  logic       pop;

  assign full      = (count == 5'(DEPTH));
  assign push      = symbol_valid && !full;
  assign pop       = out_valid && out_ready;
  assign out_valid = (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // Entries
  logic [35:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    rake_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [35:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {symbol_slot, symbol_data};
    end

    assign entry[e] = stored;
  end

  assign out_data = entry[read_pointer][31:0];
  assign out_user = {2'b0, entry[read_pointer][35:32]} + 6'(12 * partition_id);

  // Dropped symbols, sticky per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_overflow <= '0;
    end else if (stat_clear) begin
      stat_overflow <= '0;
    end else if (symbol_valid && full) begin
      stat_overflow[symbol_slot] <= 1'b1;
    end
  end

endmodule
