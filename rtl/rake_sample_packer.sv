// Sample packer and ring-write broadcast
//
// The sample bus is registered at the west edge, and each accepted word is queued with
// its ring address and sent as two bus beats (antennas 0-3 to ring 0, then antennas 4-7
// to ring 1), with the chip timer's strobe beside them. The bus passes a launch register
// at the west edge, one about 0.9 mm along the spine and a last one per side (west at
// 0.9 mm, east at 1.8 mm), so all four partitions see each beat in the same cycle.
module rake_sample_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable_next,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [1:0]   smp_carrier,
  input  logic [127:0] smp_data,

  output logic         west_wr_valid,
  output logic         west_wr_ring,
  output logic [7:0]   west_wr_addr,
  output logic [63:0]  west_wr_data,
  output logic         west_sym_start,
  output logic [2:0]   west_carrier_active,
  output logic [6:0]   west_chip_base,

  output logic         east_wr_valid,
  output logic         east_wr_ring,
  output logic [7:0]   east_wr_addr,
  output logic [63:0]  east_wr_data,
  output logic         east_sym_start,
  output logic [2:0]   east_carrier_active,
  output logic [6:0]   east_chip_base,

  output logic         period_start,
  output logic [2:0]   field_start,
  output logic         timer_running
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BUS_WIDTH   = 1 + 1 + 8 + 64 + 1 + 3 + 7;

  // Input registers
  // The core enable gates the sample valid ahead of its register, which drops exactly
  // the words that a registered enable would drop, and a registered copy gates the strobe.
  logic         input_valid;
  logic         input_first;
  logic [1:0]   input_carrier;
  logic [127:0] input_data;
  logic         enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      enable      <= 1'b0;
    end else begin
      input_valid <= smp_valid && enable_next;
      enable      <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    input_first   <= smp_first;
    input_carrier <= smp_carrier;
    input_data    <= smp_data;
  end

  // Chip timer
  logic       word_accept;
  logic [7:0] word_address;
  logic [2:0] carrier_active;
  logic [6:0] chip_base;

  rake_chip_timer u_chip_timer (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (input_valid),
    .word_first     (input_first),
    .word_carrier   (input_carrier),
    .word_accept    (word_accept),
    .word_address   (word_address),
    .period_start   (period_start),
    .carrier_active (carrier_active),
    .chip_base      (chip_base),
    .field_start    (field_start),
    .running        (timer_running)
  );

  // Word queue
  // At most six words come back to back (three at the end of one chip, three at the start
  // of the next), and each takes two beats, so the queue peaks at four entries. The free
  // entry is written with every valid input word, accepted or not, so the wide data
  // enables wait only for the input register and the fill count.
  logic [127:0] queue_data    [QUEUE_DEPTH];
  logic [7:0]   queue_address [QUEUE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic         beat_half;
  logic         queue_push;
  logic         queue_pop;

  assign queue_push = word_accept && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop  = (queue_count != 3'd0) && beat_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
      beat_half     <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
      if (queue_count != 3'd0) begin
        beat_half <= !beat_half;
      end
    end
  end

  logic queue_load;

  assign queue_load = input_valid && (queue_count != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (queue_load) begin
      queue_data[write_pointer]    <= input_data;
      queue_address[write_pointer] <= word_address;
    end
  end

  // Launch register at the west edge
  logic [BUS_WIDTH-1:0] launch_bus;
  logic [BUS_WIDTH-1:0] middle_bus;
  logic [BUS_WIDTH-1:0] west_bus;
  logic [BUS_WIDTH-1:0] east_bus;
  logic [127:0]         head_data;
  logic [63:0]          beat_data;
  logic                 strobe;

  assign head_data = queue_data[read_pointer];
  assign beat_data = beat_half ? head_data[127:64] : head_data[63:0];
  assign strobe    = period_start && enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_bus <= '0;
      middle_bus <= '0;
    end else begin
      launch_bus <= {queue_count != 3'd0, beat_half, queue_address[read_pointer], beat_data,
                     strobe, carrier_active, chip_base};
      middle_bus <= launch_bus;
    end
  end

  // Side registers
  // Both copies hold the same word, and synthesis merges them unless kept. The
  // floorplan places the west copy at 0.9 mm and the east one at 1.8 mm.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_bus <= '0;
    end else begin
      west_bus <= middle_bus;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_bus <= '0;
    end else begin
      east_bus <= middle_bus;
    end
  end

  assign {west_wr_valid, west_wr_ring, west_wr_addr, west_wr_data,
          west_sym_start, west_carrier_active, west_chip_base} = west_bus;
  assign {east_wr_valid, east_wr_ring, east_wr_addr, east_wr_data,
          east_sym_start, east_carrier_active, east_chip_base} = east_bus;

endmodule
