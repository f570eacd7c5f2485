// Lattice engine: order recursion of the least-squares lattices
//
// Two lattices are in flight, one from each coefficient macro, started one
// slot apart. A generated schedule, indexed by the position in a pair of
// slots, steers the complex multipliers, the scalar unit, the branch reads
// and the coefficient accesses every cycle. Its write enables and operand
// selects are one bit each and registered, the widest of them once for every
// byte that they gate, and a bubble (a context with no lattice) drops only its
// macro accesses, branch reads and result.
module rake_lattice_engine #(
  parameter int NUM_CMUL = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             period_start,
  input  logic [5:0]       branch_count,
  output logic             busy,
  output logic             done,
  input  logic             lat_valid,
  output logic             lat_ready,
  input  logic [5:0]       lat_index,
  input  logic [3:0]       lat_forget,
  input  logic             lat_reseed,
  output logic             branch_read,
  output logic [8:0]       branch_addr,
  input  logic [31:0]      branch_data,
  output logic [1:0]       coef_enable,
  output logic [1:0]       coef_write,
  output logic [1:0][4:0]  coef_word,
  output logic [1:0][63:0] coef_wdata,
  output logic [1:0][5:0]  coef_lattice,
  output logic [1:0]       coef_reseed,
  input  logic [1:0][63:0] coef_rdata,
  output logic             res_valid,
  output logic [5:0]       res_index,
  output logic [31:0]      res_y,
  output logic [15:0]      res_rj,
  output logic [4:0]       res_pj
);

  // Register files sized for both schedules (see tools/gen_lattice_schedule.py)
  localparam int CoefPairs = 17;
  localparam int EnergyPairs = 3;
  localparam int UpdateRegs = 19;
  localparam int ASources = 16 + UpdateRegs + 3 + 1;
  localparam int CSources = 2 * CoefPairs + 16;
  localparam int AccSources = 16 + 2 * CoefPairs + 3;
  localparam int PivotSources = 16 + 3 + 2;
  localparam int DataSources = CoefPairs + EnergyPairs;
  localparam logic signed [16:0] Decision = 17'sd256;
  localparam int Bytes = 4;

  // Schedule table, one bit per write enable and operand source
  typedef struct packed {
    logic                                   br_rd;
    logic                                   br_rd_ctx;
    logic [2:0]                             br_rd_j;
    logic [15:0]                            evec_load;
    logic                                   sc_issue;
    logic [PivotSources-1:0][Bytes-1:0]     sc_pivot_sel;
    logic [2*EnergyPairs-1:0]               sc_energy_sel;
    logic                                   sc_e_ctx;
    logic [2*EnergyPairs-1:0]               energy_write;
    logic [15:0][Bytes-1:0]                 sc_again_sel;
    logic [15:0]                            gain_write;
    logic                                   res_cap;
    logic                                   res_ctx;
    logic [1:0]                             mem_en;
    logic [1:0]                             mem_wr;
    logic [1:0][4:0]                        mem_word;
    logic [1:0][DataSources-1:0]            mem_data_sel;
    logic [1:0][2*CoefPairs-1:0]            coef_load;
    logic [1:0][2*EnergyPairs-1:0]          energy_load;
    logic [2:0][ASources-1:0]               mul_a_sel;
    logic [2:0][15:0][Bytes-1:0]            mul_error_sel;
    logic [2:0]                             mul_error_ctx;
    logic [2:0][CSources-1:0]               mul_c_sel;
    logic [2:0]                             mul_c_gain;
    logic [2:0][AccSources-1:0][Bytes-1:0]  mul_acc_sel;
    logic [2:0]                             mul_sub;
    logic [2:0][15:0][Bytes-1:0]            mul_evec_write;
    logic [2:0][UpdateRegs-1:0]             mul_update_write;
    logic [2:0][2*CoefPairs-1:0]            mul_coef_write;
    logic [2:0][1:0]                        mul_decision_write;
  } control_t;

  logic [6:0]              slot_cycles;
  logic [6:0]              visit_cycles;
  control_t                ctl;

  logic [6:0]              slot_time;
  logic [6:0]              table_time;
  logic [6:0]              table_time_next;
  logic [1:0]              ctx_valid_next;
  logic                    running_next;
  logic [1:0]              ctx_valid;
  logic [1:0][5:0]         ctx_lattice;
  logic [1:0][3:0]         ctx_forget;
  logic [1:0]              ctx_reseed;
  logic [1:0][1:0]         ctx_decision;
  logic [1:0][31:0]        ctx_error;
  logic [5:0]              accepted;
  logic                    running;
  logic                    startable;
  logic                    start;
  logic                    start_ctx;
  logic                    launch;
  logic                    launch_ctx;
  logic [1:0]              finish;
  logic                    busy_q;

  logic [15:0][31:0]       evec;
  logic [15:0][31:0]       gain;
  logic [15:0][4:0]        gain_shift;
  logic [UpdateRegs-1:0][31:0]    update;
  logic [2*CoefPairs-1:0][31:0]   coef;
  logic [2*EnergyPairs-1:0][31:0] energy;
  logic [31:0]             branch_q;

  logic [NUM_CMUL-1:0][31:0] mul_a;
  logic [NUM_CMUL-1:0][31:0] mul_c;
  logic [NUM_CMUL-1:0][4:0]  mul_shift;
  logic [NUM_CMUL-1:0][31:0] mul_acc;
  logic [NUM_CMUL-1:0][31:0] mul_error;
  logic [NUM_CMUL-1:0][31:0] mul_result;
  logic [2:0][31:0]          bypass;

  logic [ASources-2:0][31:0]     a_source;
  logic [CSources-1:0][31:0]     c_source;
  logic [AccSources-1:0][31:0]   acc_source;
  logic [PivotSources-1:0][31:0] pivot_source;

  logic [31:0]             sc_pivot;
  logic [31:0]             sc_energy_in;
  logic [31:0]             sc_pivot_again;
  logic [31:0]             sc_energy_out;
  logic [15:0]             sc_recip;
  logic [4:0]              sc_exponent;
  logic [31:0]             sc_gain;
  logic [4:0]              sc_gain_shift;

  // Error against the hard decision, sat16(d - v) per component
  function automatic logic [15:0] error_part(input logic [15:0] value, input logic negative);
    logic signed [16:0] diff;
    diff = (negative ? -Decision : Decision) - 17'($signed(value));
    if (diff > 17'sd32767) begin
      return 16'h7fff;
    end
    if (diff < -17'sd32768) begin
      return 16'h8000;
    end
    return diff[15:0];
  endfunction

  function automatic logic [31:0] error(input logic [31:0] value, input logic [1:0] negative);
    return {error_part(value[31:16], negative[1]), error_part(value[15:0], negative[0])};
  endfunction

  // A select or enable held once for every byte of its word
  function automatic logic [31:0] byte_mask(input logic [Bytes-1:0] copies);
    for (int b = 0; b < Bytes; b++) begin
      byte_mask[8 * b +: 8] = {8{copies[b]}};
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  rake_lattice_schedule #(
    .NUM_CMUL (NUM_CMUL)
  ) u_schedule (
    .clk                (clk),
    .time_index         (table_time),
    .slot_cycles        (slot_cycles),
    .visit_cycles       (visit_cycles),
    .br_rd              (ctl.br_rd),
    .br_rd_ctx          (ctl.br_rd_ctx),
    .br_rd_j            (ctl.br_rd_j),
    .evec_load          (ctl.evec_load),
    .sc_issue           (ctl.sc_issue),
    .sc_pivot_sel       (ctl.sc_pivot_sel),
    .sc_energy_sel      (ctl.sc_energy_sel),
    .sc_e_ctx           (ctl.sc_e_ctx),
    .energy_write       (ctl.energy_write),
    .sc_again_sel       (ctl.sc_again_sel),
    .gain_write         (ctl.gain_write),
    .res_cap            (ctl.res_cap),
    .res_ctx            (ctl.res_ctx),
    .mem_en             (ctl.mem_en),
    .mem_wr             (ctl.mem_wr),
    .mem_word           (ctl.mem_word),
    .mem_data_sel       (ctl.mem_data_sel),
    .coef_load          (ctl.coef_load),
    .energy_load        (ctl.energy_load),
    .mul_a_sel          (ctl.mul_a_sel),
    .mul_error_sel      (ctl.mul_error_sel),
    .mul_error_ctx      (ctl.mul_error_ctx),
    .mul_c_sel          (ctl.mul_c_sel),
    .mul_c_gain         (ctl.mul_c_gain),
    .mul_acc_sel        (ctl.mul_acc_sel),
    .mul_sub            (ctl.mul_sub),
    .mul_evec_write     (ctl.mul_evec_write),
    .mul_update_write   (ctl.mul_update_write),
    .mul_coef_write     (ctl.mul_coef_write),
    .mul_decision_write (ctl.mul_decision_write)
  );

  // Slot sequencing
  assign running = |ctx_valid;
  assign startable = lat_valid && !period_start && (accepted < branch_count);
  assign start_ctx = lat_index[0];

  // A lattice is taken in the cycle before its slot begins (launch), so the
  // slot time that addresses the schedule table depends on registers only.
  // While the other context runs it waits for the slot of its own macro, and
  // an idle engine takes it at once.
  always_comb begin
    if (running) begin
      start = startable && (slot_time == (start_ctx ? slot_cycles - 7'd1 : 2 * slot_cycles - 7'd1));
    end else begin
      start = startable && !launch;
    end
  end

  assign lat_ready = start;

  assign finish[0] = slot_time == visit_cycles - 7'd1;
  assign finish[1] = slot_time == ((slot_cycles + visit_cycles - 7'd1 >= 2 * slot_cycles)
                                   ? visit_cycles - slot_cycles - 7'd1
                                   : slot_cycles + visit_cycles - 7'd1);

  // The schedule table is addressed by the slot time of the next cycle, so
  // that every enable and select starts from its own register in the table.
  // That time is itself held in a register (table_time), formed a cycle
  // ahead from the start decision and the contexts' next state, which keeps
  // the context flags off the table's address.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_valid_next[c] = ctx_valid[c];
      if (launch && launch_ctx == 1'(c)) begin
        ctx_valid_next[c] = 1'b1;
      end else if (running && finish[c]) begin
        ctx_valid_next[c] = 1'b0;
      end
    end
    running_next = |ctx_valid_next;

    table_time_next = table_time;
    if (start && !running_next) begin
      table_time_next = start_ctx ? slot_cycles + 7'd1 : 7'd1;
    end else if (running_next) begin
      table_time_next = (table_time == 2 * slot_cycles - 7'd1) ? 7'd0 : table_time + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= 7'd0;
      table_time <= 7'd0;
      launch <= 1'b0;
      launch_ctx <= 1'b0;
      ctx_valid <= 2'b00;
      accepted <= 6'd0;
      busy_q <= 1'b0;
    end else begin
      slot_time <= table_time;
      table_time <= table_time_next;
      launch <= start;
      launch_ctx <= start_ctx;
      ctx_valid <= ctx_valid_next;

      if (period_start) begin
        accepted <= 6'd0;
      end else if (start) begin
        accepted <= accepted + 6'd1;
      end

      busy_q <= running;
    end
  end

  assign busy = running;
  assign done = busy_q && !running;

  always_ff @(posedge clk) begin
    if (start) begin
      ctx_lattice[start_ctx] <= lat_index;
      ctx_forget[start_ctx] <= lat_forget;
      ctx_reseed[start_ctx] <= lat_reseed;
    end
  end

  // Branch ring reads
  assign branch_read = ctl.br_rd && ctx_valid[ctl.br_rd_ctx];
  assign branch_addr = {ctx_lattice[ctl.br_rd_ctx], ctl.br_rd_j};

  always_ff @(posedge clk) begin
    branch_q <= branch_data;
  end

  // Coefficient store requests
  for (genvar k = 0; k < 2; k++) begin : g_macro
    always_comb begin
      coef_wdata[k] = 64'd0;
      for (int i = 0; i < CoefPairs; i++) begin
        coef_wdata[k] |= {64{ctl.mem_data_sel[k][i]}} & {coef[2 * i + 1], coef[2 * i]};
      end
      for (int i = 0; i < EnergyPairs; i++) begin
        coef_wdata[k] |= {64{ctl.mem_data_sel[k][CoefPairs + i]}} & {energy[2 * i + 1], energy[2 * i]};
      end
    end

    assign coef_enable[k] = ctl.mem_en[k] && ctx_valid[k];
    assign coef_write[k] = ctl.mem_wr[k];
    assign coef_word[k] = ctl.mem_word[k];
    assign coef_lattice[k] = ctx_lattice[k];
    // Staging writes stay blocked from the launch cycle on
    assign coef_reseed[k] = ctx_reseed[k] && (ctx_valid[k] || (launch && launch_ctx == 1'(k)));
  end

  // Operand sources; the result registers feed the operands directly in the
  // cycle before their value reaches a file
  for (genvar x = 0; x < 3; x++) begin : g_bypass
    if (x < NUM_CMUL) begin : g_unit
      assign bypass[x] = mul_result[x];
    end else begin : g_none
      assign bypass[x] = 32'd0;
    end
  end

  assign a_source = {bypass, update, evec};
  assign c_source = {gain, coef};
  assign acc_source = {bypass, coef, evec};
  assign pivot_source = {ctx_error, bypass, evec};

  // Complex multipliers
  for (genvar x = 0; x < NUM_CMUL; x++) begin : g_mul
    logic [31:0] error_in;
    logic [4:0]  gain_shift_sel;

    // The weight update's error operand d - ypart is formed in the cycle
    // before issue, which keeps the subtraction off the operand multiplexer.
    always_comb begin
      error_in = 32'd0;
      for (int i = 0; i < 16; i++) begin
        error_in |= byte_mask(ctl.mul_error_sel[x][i]) & evec[i];
      end
    end

    // d - ypart per component on a Sklansky adder whose carry nodes are
    // kept, because the area mapping would make it a ripple chain
    logic [1:0]        error_negative;
    logic [1:0][16:0]  error_diff;

    assign error_negative = ctx_decision[ctl.mul_error_ctx[x]];

    for (genvar h = 0; h < 2; h++) begin : g_half
      wire [5:0][16:0] generates;
      wire [5:0][16:0] propagates;
      logic [16:0]     addend;
      logic [16:0]     subtrahend;

      assign addend = error_negative[h] ? -17'(Decision) : 17'(Decision);
      assign subtrahend = ~17'($signed(error_in[16 * h +: 16]));

      for (genvar i = 0; i < 17; i++) begin : g_bit
        assign propagates[0][i] = addend[i] ^ subtrahend[i];
        if (i == 0) begin : g_first
          assign generates[0][i] = addend[i] | subtrahend[i];
        end else begin : g_other
          assign generates[0][i] = addend[i] & subtrahend[i];
        end

        for (genvar k = 0; k < 5; k++) begin : g_level
          if (((i >> k) & 1) == 1) begin : g_merge
            localparam int Low = ((i >> k) << k) - 1;
            (* keep *) wire merged_generate;
            (* keep *) wire merged_propagate;
            assign merged_generate = generates[k][i] | (propagates[k][i] & generates[k][Low]);
            assign merged_propagate = propagates[k][i] & propagates[k][Low];
            assign generates[k + 1][i] = merged_generate;
            assign propagates[k + 1][i] = merged_propagate;
          end else begin : g_pass
            assign generates[k + 1][i] = generates[k][i];
            assign propagates[k + 1][i] = propagates[k][i];
          end
        end

        if (i == 0) begin : g_sum_first
          assign error_diff[h][i] = !propagates[0][i];
        end else begin : g_sum_other
          assign error_diff[h][i] = propagates[0][i] ^ generates[5][i - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      mul_error[x] <= {saturate(error_diff[1]), saturate(error_diff[0])};
    end

    always_comb begin
      mul_a[x] = {32{ctl.mul_a_sel[x][ASources - 1]}} & mul_error[x];
      for (int i = 0; i < ASources - 1; i++) begin
        mul_a[x] |= {32{ctl.mul_a_sel[x][i]}} & a_source[i];
      end
      mul_c[x] = 32'd0;
      for (int i = 0; i < CSources; i++) begin
        mul_c[x] |= {32{ctl.mul_c_sel[x][i]}} & c_source[i];
      end
      gain_shift_sel = 5'd0;
      for (int i = 0; i < 16; i++) begin
        gain_shift_sel |= {5{ctl.mul_c_sel[x][2 * CoefPairs + i]}} & gain_shift[i];
      end
      mul_acc[x] = 32'd0;
      for (int i = 0; i < AccSources; i++) begin
        mul_acc[x] |= byte_mask(ctl.mul_acc_sel[x][i]) & acc_source[i];
      end
    end

    assign mul_shift[x] = ctl.mul_c_gain[x] ? gain_shift_sel : 5'd13;

    rake_cmul u_cmul (
      .clk      (clk),
      .a        (mul_a[x]),
      .c        (mul_c[x]),
      .shift    (mul_shift[x]),
      .acc      (mul_acc[x]),
      .subtract (ctl.mul_sub[x]),
      .result   (mul_result[x])
    );
  end

  // Scalar unit
  always_comb begin
    sc_pivot = 32'd0;
    for (int i = 0; i < PivotSources; i++) begin
      sc_pivot |= byte_mask(ctl.sc_pivot_sel[i]) & pivot_source[i];
    end
    sc_energy_in = 32'd0;
    for (int i = 0; i < 2 * EnergyPairs; i++) begin
      sc_energy_in |= {32{ctl.sc_energy_sel[i]}} & energy[i];
    end
    sc_pivot_again = 32'd0;
    for (int i = 0; i < 16; i++) begin
      sc_pivot_again |= byte_mask(ctl.sc_again_sel[i]) & evec[i];
    end
  end

  rake_scalar_unit u_scalar (
    .clk         (clk),
    .issue       (ctl.sc_issue),
    .pivot       (sc_pivot),
    .energy_in   (sc_energy_in),
    .forget      (ctx_forget[ctl.sc_e_ctx]),
    .energy_out  (sc_energy_out),
    .pivot_again (sc_pivot_again),
    .recip       (sc_recip),
    .exponent    (sc_exponent),
    .gain        (sc_gain),
    .gain_shift  (sc_gain_shift)
  );

  // Register files
  // Writes are not qualified by the context's lattice. The register
  // allocation gives each context its own registers at every position of the
  // slot pair, so a bubble only writes registers that no lattice reads.

  // Working vector e, then the joint-process partial sums in place
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (ctl.evec_load[i]) begin
        evec[i] <= branch_q;
      end
      for (int x = 0; x < NUM_CMUL; x++) begin
        for (int b = 0; b < Bytes; b++) begin
          if (ctl.mul_evec_write[x][i][b]) begin
            evec[i][8 * b +: 8] <= mul_result[x][8 * b +: 8];
          end
        end
      end
    end
  end

  // Filter outputs held for the coefficient updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < UpdateRegs; i++) begin
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (ctl.mul_update_write[x][i]) begin
          update[i] <= mul_result[x];
        end
      end
    end
  end

  // Hard decisions of the lattice outputs and their errors d - y
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (ctl.mul_decision_write[x][c]) begin
          ctx_decision[c] <= {mul_result[x][31], mul_result[x][15]};
          ctx_error[c] <= error(mul_result[x], {mul_result[x][31], mul_result[x][15]});
        end
      end
    end
  end

  // Coefficient and weight words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * CoefPairs; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (ctl.coef_load[k][i]) begin
          coef[i] <= (i % 2 == 1) ? coef_rdata[k][63:32] : coef_rdata[k][31:0];
        end
      end
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (ctl.mul_coef_write[x][i]) begin
          coef[i] <= mul_result[x];
        end
      end
    end
  end

  // Energy words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * EnergyPairs; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (ctl.energy_load[k][i]) begin
          energy[i] <= (i % 2 == 1) ? coef_rdata[k][63:32] : coef_rdata[k][31:0];
        end
      end
      if (ctl.energy_write[i]) begin
        energy[i] <= sc_energy_out;
      end
    end
  end

  // Normalized pivots
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (ctl.gain_write[i]) begin
        gain[i] <= sc_gain;
        gain_shift[i] <= sc_gain_shift;
      end
    end
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ctl.res_cap && ctx_valid[ctl.res_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (ctl.res_cap) begin
      res_index <= ctx_lattice[ctl.res_ctx];
      res_y <= evec[{ctl.res_ctx, 3'd7}];
      res_rj <= sc_recip;
      res_pj <= sc_exponent;
    end
  end

endmodule
