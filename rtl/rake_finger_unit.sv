// Finger update link and forwarding to the owning partition
//
// Words from the channel estimator enter a two-entry buffer at the west edge whose ready
// is a register. Each header is checked, and its update (header and eight gain words)
// goes to partition slot/12 through a stage near the western partitions and, for the
// eastern ones, a second stage at mid-spine. An update with an invalid header is taken
// off the link and dropped, and counted.
module rake_finger_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_open,

  input  logic         fng_valid,
  output logic         fng_ready,
  input  logic [31:0]  fng_data,

  output logic [3:0]   upd_valid,
  input  logic [3:0]   upd_ready,
  output logic [3:0]   upd_first,
  output logic [127:0] upd_data,

  output logic         header_error
);

  localparam int GAIN_WORDS = 8;
  localparam int MAX_SLOT   = 47;
  localparam int MAX_DELAY  = 47;

  // Input buffer
  logic        head_valid;
  logic        head_ready;
  logic [31:0] head_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        link_accept;
  logic        head_free;
  logic        skid_valid_next;

  assign link_accept = fng_valid && fng_ready;
  assign head_free   = head_ready || !head_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (link_accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fng_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || link_accept;
      end
      skid_valid <= skid_valid_next;
      fng_ready  <= link_open && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : fng_data;
    end
    if (!skid_valid) begin
      skid_data <= fng_data;
    end
  end

  // Header check
  logic [3:0] word_count;
  logic       is_header;
  logic [5:0] header_slot;
  logic [1:0] header_finger;
  logic [5:0] header_delay;
  logic       header_bad;
  logic [1:0] header_target;
  logic       update_drop;
  logic [1:0] update_target;
  logic       word_drop;
  logic [1:0] word_target;
  logic       route_valid;
  logic       route_ready;
  logic       head_take;

  assign is_header     = (word_count == 4'd0);
  assign header_slot   = head_data[5:0];
  assign header_finger = head_data[7:6];
  assign header_delay  = head_data[13:8];
  assign header_bad    = (header_slot > 6'(MAX_SLOT)) || (header_finger == 2'd3) ||
                         (header_delay > 6'(MAX_DELAY));

  always_comb begin
    if (header_slot >= 6'd36) begin
      header_target = 2'd3;
    end else if (header_slot >= 6'd24) begin
      header_target = 2'd2;
    end else if (header_slot >= 6'd12) begin
      header_target = 2'd1;
    end else begin
      header_target = 2'd0;
    end
  end

  assign word_drop   = is_header ? header_bad : update_drop;
  assign word_target = is_header ? header_target : update_target;
  assign route_valid = head_valid && !word_drop;
  assign head_ready  = word_drop || route_ready;
  assign head_take   = head_valid && head_ready;
  assign header_error = head_take && is_header && header_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count    <= '0;
      update_drop   <= 1'b0;
      update_target <= '0;
    end else if (head_take) begin
      if (is_header) begin
        update_drop   <= header_bad;
        update_target <= header_target;
      end
      word_count <= (word_count == 4'(GAIN_WORDS)) ? 4'd0 : word_count + 4'd1;
    end
  end

  // West stage, near the western partitions
  logic        west_valid;
  logic        west_ready;
  logic [1:0]  west_target;
  logic        west_first;
  logic [31:0] west_data;
  logic        west_to_east;

  rake_pipe_stage #(
    .WIDTH (35)
  ) u_west_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (route_valid),
    .in_ready  (route_ready),
    .in_data   ({word_target, is_header, head_data}),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  ({west_target, west_first, west_data})
  );

  // East stage, at mid-spine
  logic        east_in_ready;
  logic        east_valid;
  logic [1:0]  east_target;
  logic        east_first;
  logic [31:0] east_data;

  assign west_to_east = west_target[0];

  rake_pipe_stage #(
    .WIDTH (35)
  ) u_east_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .in_valid  (west_valid && west_to_east),
    .in_ready  (east_in_ready),
    .in_data   ({west_target, west_first, west_data}),
    .out_valid (east_valid),
    .out_ready (upd_ready[east_target]),
    .out_data  ({east_target, east_first, east_data})
  );

  assign west_ready = west_to_east ? east_in_ready : upd_ready[west_target];

  // Partition links (0 and 2 on the west side, 1 and 3 on the east side)
  assign upd_valid[0] = west_valid && (west_target == 2'd0);
  assign upd_valid[2] = west_valid && (west_target == 2'd2);
  assign upd_valid[1] = east_valid && (east_target == 2'd1);
  assign upd_valid[3] = east_valid && (east_target == 2'd3);

  assign upd_first = {east_first, west_first, east_first, west_first};
  assign upd_data  = {east_data, west_data, east_data, west_data};

endmodule
