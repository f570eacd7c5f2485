// Register block, clk_core side
//
// The request level from the register port is synchronized, and the core performs the
// access once per request and raises its acknowledge, holding read data until the
// request falls. Configuration written here reaches the partitions through copies that
// are loaded at each symbol strobe. Status flags from the partitions are kept in sticky
// copies that clear by writing ones, and each clear also clears the partitions' flags.
module rake_register_block (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  input  logic         period_start,
  input  logic         init_done,
  input  logic         bist_mode,
  input  logic         timer_running,
  input  logic         header_error,
  input  logic [2:0]   field_start,

  input  logic [47:0]  stat_overflow,
  input  logic [3:0]   stat_overrun,
  input  logic [43:0]  stat_cycles,
  output logic         stat_clear,

  output logic [47:0]  cfg_slot_enable,
  output logic [191:0] cfg_slot_code,
  output logic [191:0] cfg_slot_forget,
  output logic [47:0]  cfg_scramble
);

  localparam logic [31:0] ID_VALUE       = 32'h5241_4B01;
  localparam logic [3:0]  FORGET_RESET   = 4'd6;
  localparam int          SLOTS          = 48;
  localparam int          HOLDOFF_CYCLES = 8;

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_SYMBOL_CYCLES = 10'h002;
  localparam logic [9:0] ADDR_FNG_ERRORS    = 10'h003;
  localparam logic [9:0] ADDR_OVERFLOW_LO   = 10'h004;
  localparam logic [9:0] ADDR_OVERFLOW_HI   = 10'h005;
  localparam logic [9:0] ADDR_OVERRUN       = 10'h006;
  localparam logic [9:0] ADDR_SCRAMBLE      = 10'h008;
  localparam logic [9:0] ADDR_FIELDS        = 10'h00C;
  localparam logic [9:0] ADDR_SLOT          = 10'h040;

  // Request synchronizer
  logic request_synced;

  rake_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Access capture
  // The access fields come from clk_reg. They are taken into clk_core registers
  // once the synchronized request is seen, and decoded a cycle later, so the
  // crossing ends in flops and not in the decode.
  logic        captured;
  logic        capture;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;

  assign capture = request_synced && !captured && !core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= 1'b1;
    end else if (!request_synced) begin
      captured <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Address decode
  // The decode is registered a cycle after the capture, and the access waits for it,
  // so the slot selects and the read multiplexer start from flops.
  logic        decoded;
  logic [47:0] slot_select;
  logic [2:0]  scramble_select;
  logic [2:0]  fields_select;
  logic [4:0]  status_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= captured && request_synced;
    end
  end

  always_ff @(posedge clk) begin
    status_select[0] <= (access_addr == ADDR_SYMBOL_CYCLES);
    status_select[1] <= (access_addr == ADDR_FNG_ERRORS);
    status_select[2] <= (access_addr == ADDR_OVERFLOW_LO);
    status_select[3] <= (access_addr == ADDR_OVERFLOW_HI);
    status_select[4] <= (access_addr == ADDR_OVERRUN);
    for (int s = 0; s < SLOTS; s++) begin
      slot_select[s] <= (access_addr == ADDR_SLOT + 10'(s));
    end
    for (int c = 0; c < 3; c++) begin
      scramble_select[c] <= (access_addr == ADDR_SCRAMBLE + 10'(c));
      fields_select[c]   <= (access_addr == ADDR_FIELDS + 10'(c));
    end
  end

  logic access;
  logic write_access;

  // The held fields reload on clk_reg once the request has fallen, which a register-port
  // reset does at any time. The access is therefore performed only while the request is
  // still synchronized two cycles after the capture, which shows it was high at the capture.
  assign access       = decoded && captured && request_synced && !core_ack;
  assign write_access = access && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request_synced) begin
      core_ack <= 1'b0;
    end
  end

  // Configuration registers
  logic [SLOTS-1:0]   slot_enable;
  logic [4*SLOTS-1:0] slot_code;
  logic [4*SLOTS-1:0] slot_forget;
  logic [47:0]        scramble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= '0;
      slot_code   <= '0;
      slot_forget <= {SLOTS{FORGET_RESET}};
      scramble    <= '0;
    end else if (write_access) begin
      // Decoded per register, because a part-select at a variable position
      // is written out by Yosys as a shift by a negative amount, which
      // simulators do not agree on
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_select[s]) begin
          slot_enable[s]        <= access_wdata[0];
          slot_code[4*s +: 4]   <= access_wdata[7:4];
          slot_forget[4*s +: 4] <= access_wdata[11:8];
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (scramble_select[c]) begin
          scramble[16*c +: 16] <= access_wdata[15:0];
        end
      end
    end
  end

  // Copies for the partitions, loaded at each strobe
  // The load is registered first, because the copies have 432 flops. They still settle
  // two cycles before the strobe reaches the partitions through the broadcast stages.
  logic copy_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_load <= 1'b0;
    end else begin
      copy_load <= period_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slot_enable <= '0;
      cfg_slot_code   <= '0;
      cfg_slot_forget <= {SLOTS{FORGET_RESET}};
      cfg_scramble    <= '0;
    end else if (copy_load) begin
      cfg_slot_enable <= slot_enable;
      cfg_slot_code   <= slot_code;
      cfg_slot_forget <= slot_forget;
      cfg_scramble    <= scramble;
    end
  end

  // Counters
  logic [15:0] fng_errors;
  logic [15:0] fields [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fng_errors <= '0;
    end else if (write_access && status_select[1]) begin
      fng_errors <= {15'd0, header_error};
    end else if (header_error) begin
      fng_errors <= fng_errors + 16'd1;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_fields
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fields[c] <= '0;
      end else if (write_access && fields_select[c]) begin
        fields[c] <= {15'd0, field_start[c]};
      end else if (field_start[c]) begin
        fields[c] <= fields[c] + 16'd1;
      end
    end
  end

  // Partition status, registered at the top
  // The largest schedule length is found in two register stages, pairs first.
  logic [47:0] part_overflow;
  logic [3:0]  part_overrun;
  logic [10:0] part_cycles [4];
  logic [10:0] pair_cycles [2];
  logic [10:0] part_cycles_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_overflow <= '0;
      part_overrun  <= '0;
      for (int p = 0; p < 4; p++) begin
        part_cycles[p] <= '0;
      end
    end else begin
      part_overflow <= stat_overflow;
      part_overrun  <= stat_overrun;
      for (int p = 0; p < 4; p++) begin
        part_cycles[p] <= stat_cycles[11*p +: 11];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_cycles[0]  <= '0;
      pair_cycles[1]  <= '0;
      part_cycles_max <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (part_cycles[2*q+1] > part_cycles[2*q]) begin
          pair_cycles[q] <= part_cycles[2*q+1];
        end else begin
          pair_cycles[q] <= part_cycles[2*q];
        end
      end
      if (pair_cycles[1] > pair_cycles[0]) begin
        part_cycles_max <= pair_cycles[1];
      end else begin
        part_cycles_max <= pair_cycles[0];
      end
    end
  end

  // Status clears
  // A clear also clears every partition flag, and the partitions' old values take a few
  // cycles to return, so for a while the flags just cleared ignore the partitions.
  logic [47:0] overflow_clear;
  logic [3:0]  overrun_clear;
  logic        cycles_clear;
  logic        status_write;
  logic [3:0]  holdoff;
  logic [47:0] overflow_mask;
  logic [3:0]  overrun_mask;
  logic        cycles_mask;
  logic [47:0] overflow;
  logic [3:0]  overrun;
  logic [10:0] symbol_cycles;

  always_comb begin
    overflow_clear = '0;
    overrun_clear  = '0;
    cycles_clear   = 1'b0;
    if (write_access) begin
      cycles_clear          = status_select[0];
      overflow_clear[31:0]  = status_select[2] ? access_wdata : 32'd0;
      overflow_clear[47:32] = status_select[3] ? access_wdata[15:0] : 16'd0;
      overrun_clear         = status_select[4] ? access_wdata[3:0] : 4'd0;
    end
  end

  assign status_write = write_access && (status_select[0] || status_select[2] ||
                                         status_select[3] || status_select[4]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_clear    <= 1'b0;
      holdoff       <= '0;
      overflow_mask <= '0;
      overrun_mask  <= '0;
      cycles_mask   <= 1'b0;
    end else begin
      stat_clear <= status_write;
      if (status_write) begin
        holdoff       <= 4'(HOLDOFF_CYCLES);
        overflow_mask <= overflow_mask | overflow_clear;
        overrun_mask  <= overrun_mask | overrun_clear;
        cycles_mask   <= cycles_mask | cycles_clear;
      end else if (holdoff != 4'd0) begin
        holdoff <= holdoff - 4'd1;
      end else begin
        overflow_mask <= '0;
        overrun_mask  <= '0;
        cycles_mask   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow      <= '0;
      overrun       <= '0;
      symbol_cycles <= '0;
    end else begin
      overflow <= (overflow & ~overflow_clear) | (part_overflow & ~overflow_mask & ~overflow_clear);
      overrun  <= (overrun & ~overrun_clear) | (part_overrun & ~overrun_mask & ~overrun_clear);
      if (cycles_clear) begin
        symbol_cycles <= '0;
      end else if (!cycles_mask && (part_cycles_max > symbol_cycles)) begin
        symbol_cycles <= part_cycles_max;
      end
    end
  end

  // Read data, held while the acknowledge is high
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {29'd0, timer_running, bist_mode, init_done};
      ADDR_SYMBOL_CYCLES: read_value = {21'd0, symbol_cycles};
      ADDR_FNG_ERRORS:    read_value = {16'd0, fng_errors};
      ADDR_OVERFLOW_LO:   read_value = overflow[31:0];
      ADDR_OVERFLOW_HI:   read_value = {16'd0, overflow[47:32]};
      ADDR_OVERRUN:       read_value = {28'd0, overrun};
      default:            ;
    endcase
    for (int c = 0; c < 3; c++) begin
      if (scramble_select[c]) begin
        read_value = read_value | {16'd0, scramble[16*c +: 16]};
      end
      if (fields_select[c]) begin
        read_value = read_value | {16'd0, fields[c]};
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_select[s]) begin
        read_value = read_value | {20'd0, slot_forget[4*s +: 4], slot_code[4*s +: 4], 3'd0, slot_enable[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
