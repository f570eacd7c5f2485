// Lattice engine: order recursion of the least-squares lattices
//
// Two lattices are in flight, one from each coefficient macro, started one
// slot apart. A generated schedule, indexed by the position in a pair of
// slots, steers the complex multipliers, the scalar unit, the branch reads
// and the coefficient accesses every cycle, and every write it commands is
// dropped when its lattice context holds no lattice (a bubble).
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
  localparam int CoefPairs = 16;
  localparam int EnergyPairs = 3;
  localparam int UpdateRegs = 18;
  localparam logic signed [16:0] Decision = 17'sd256;

  logic [6:0]              slot_cycles;
  logic [6:0]              visit_cycles;
  logic                    br_rd;
  logic                    br_rd_ctx;
  logic [2:0]              br_rd_j;
  logic                    br_wr;
  logic                    br_wr_ctx;
  logic [2:0]              br_wr_j;
  logic                    sc_issue;
  logic [3:0]              sc_b_sel;
  logic                    sc_b_ed;
  logic [2:0]              sc_e_sel;
  logic                    sc_e_ctx;
  logic                    sc_ewr;
  logic                    sc_ewr_ctx;
  logic [2:0]              sc_ewr_sel;
  logic [3:0]              sc_b2_sel;
  logic                    sc_gwr;
  logic [3:0]              sc_gwr_sel;
  logic                    res_cap;
  logic                    res_ctx;
  logic [1:0]              mem_en;
  logic [1:0]              mem_wr;
  logic [1:0][4:0]         mem_word;
  logic [1:0][3:0]         mem_pair;
  logic [1:0]              mem_load;
  logic [1:0][3:0]         mem_load_pair;
  logic [1:0]              mem_load_energy;
  logic [2:0][5:0]         mul_a_sel;
  logic [2:0]              mul_a_ed;
  logic [2:0][5:0]         mul_c_sel;
  logic [2:0][1:0]         mul_acc_kind;
  logic [2:0][4:0]         mul_acc_sel;
  logic [2:0]              mul_sub;
  logic [2:0]              mul_dst_ctx;
  logic [2:0]              mul_dst_e;
  logic [2:0][2:0]         mul_dst_e_j;
  logic [2:0]              mul_dst_u;
  logic [2:0][4:0]         mul_dst_u_sel;
  logic [2:0]              mul_dst_p;
  logic [2:0][4:0]         mul_dst_p_sel;
  logic [2:0]              mul_dst_d;

  logic [6:0]              slot_time;
  logic [1:0]              ctx_valid;
  logic [1:0][5:0]         ctx_lattice;
  logic [1:0][3:0]         ctx_forget;
  logic [1:0]              ctx_reseed;
  logic [1:0][1:0]         ctx_decision;
  logic [5:0]              accepted;
  logic                    running;
  logic                    startable;
  logic                    start;
  logic                    start_ctx;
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
  logic [NUM_CMUL-1:0][31:0] mul_result;

  logic [31:0]             sc_pivot;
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

  // Schedule table outputs, read one cycle ahead and registered
  logic br_rd_table;
  logic br_rd_ctx_table;
  logic [2:0] br_rd_j_table;
  logic br_wr_table;
  logic br_wr_ctx_table;
  logic [2:0] br_wr_j_table;
  logic sc_issue_table;
  logic [3:0] sc_b_sel_table;
  logic sc_b_ed_table;
  logic [2:0] sc_e_sel_table;
  logic sc_e_ctx_table;
  logic sc_ewr_table;
  logic sc_ewr_ctx_table;
  logic [2:0] sc_ewr_sel_table;
  logic [3:0] sc_b2_sel_table;
  logic sc_gwr_table;
  logic [3:0] sc_gwr_sel_table;
  logic res_cap_table;
  logic res_ctx_table;
  logic [1:0] mem_en_table;
  logic [1:0] mem_wr_table;
  logic [1:0][4:0] mem_word_table;
  logic [1:0][3:0] mem_pair_table;
  logic [1:0] mem_load_table;
  logic [1:0][3:0] mem_load_pair_table;
  logic [1:0] mem_load_energy_table;
  logic [2:0][5:0] mul_a_sel_table;
  logic [2:0] mul_a_ed_table;
  logic [2:0][5:0] mul_c_sel_table;
  logic [2:0][1:0] mul_acc_kind_table;
  logic [2:0][4:0] mul_acc_sel_table;
  logic [2:0] mul_sub_table;
  logic [2:0] mul_dst_ctx_table;
  logic [2:0] mul_dst_e_table;
  logic [2:0][2:0] mul_dst_e_j_table;
  logic [2:0] mul_dst_u_table;
  logic [2:0][4:0] mul_dst_u_sel_table;
  logic [2:0] mul_dst_p_table;
  logic [2:0][4:0] mul_dst_p_sel_table;
  logic [2:0] mul_dst_d_table;
  logic [6:0] slot_time_next;

  rake_lattice_schedule #(
    .NUM_CMUL (NUM_CMUL)
  ) u_schedule (
    .time_index      (slot_time_next),
    .slot_cycles     (slot_cycles),
    .visit_cycles    (visit_cycles),
    .br_rd           (br_rd_table),
    .br_rd_ctx       (br_rd_ctx_table),
    .br_rd_j         (br_rd_j_table),
    .br_wr           (br_wr_table),
    .br_wr_ctx       (br_wr_ctx_table),
    .br_wr_j         (br_wr_j_table),
    .sc_issue        (sc_issue_table),
    .sc_b_sel        (sc_b_sel_table),
    .sc_b_ed         (sc_b_ed_table),
    .sc_e_sel        (sc_e_sel_table),
    .sc_e_ctx        (sc_e_ctx_table),
    .sc_ewr          (sc_ewr_table),
    .sc_ewr_ctx      (sc_ewr_ctx_table),
    .sc_ewr_sel      (sc_ewr_sel_table),
    .sc_b2_sel       (sc_b2_sel_table),
    .sc_gwr          (sc_gwr_table),
    .sc_gwr_sel      (sc_gwr_sel_table),
    .res_cap         (res_cap_table),
    .res_ctx         (res_ctx_table),
    .mem_en          (mem_en_table),
    .mem_wr          (mem_wr_table),
    .mem_word        (mem_word_table),
    .mem_pair        (mem_pair_table),
    .mem_load        (mem_load_table),
    .mem_load_pair   (mem_load_pair_table),
    .mem_load_energy (mem_load_energy_table),
    .mul_a_sel       (mul_a_sel_table),
    .mul_a_ed        (mul_a_ed_table),
    .mul_c_sel       (mul_c_sel_table),
    .mul_acc_kind    (mul_acc_kind_table),
    .mul_acc_sel     (mul_acc_sel_table),
    .mul_sub         (mul_sub_table),
    .mul_dst_ctx     (mul_dst_ctx_table),
    .mul_dst_e       (mul_dst_e_table),
    .mul_dst_e_j     (mul_dst_e_j_table),
    .mul_dst_u       (mul_dst_u_table),
    .mul_dst_u_sel   (mul_dst_u_sel_table),
    .mul_dst_p       (mul_dst_p_table),
    .mul_dst_p_sel   (mul_dst_p_sel_table),
    .mul_dst_d       (mul_dst_d_table)
  );

  // Slot sequencing
  assign running = |ctx_valid;
  assign startable = lat_valid && !period_start && (accepted < branch_count);
  assign start_ctx = lat_index[0];

  // A lattice waits for the slot of its own macro while the other one runs,
  // and starts at once when the engine is idle.
  always_comb begin
    if (running) begin
      start = startable && (slot_time == (start_ctx ? slot_cycles : 7'd0));
    end else begin
      start = startable;
    end
  end

  assign lat_ready = start;

  assign finish[0] = slot_time == visit_cycles - 7'd1;
  assign finish[1] = slot_time == ((slot_cycles + visit_cycles - 7'd1 >= 2 * slot_cycles)
                                   ? visit_cycles - slot_cycles - 7'd1
                                   : slot_cycles + visit_cycles - 7'd1);

  // Slot time of the next cycle, which addresses the schedule table so that
  // its wide control fanout starts from registers
  always_comb begin
    slot_time_next = slot_time;
    if (start && !running) begin
      slot_time_next = start_ctx ? slot_cycles + 7'd1 : 7'd1;
    end else if (running) begin
      slot_time_next = (slot_time == 2 * slot_cycles - 7'd1) ? 7'd0 : slot_time + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    br_rd <= br_rd_table;
    br_rd_ctx <= br_rd_ctx_table;
    br_rd_j <= br_rd_j_table;
    br_wr <= br_wr_table;
    br_wr_ctx <= br_wr_ctx_table;
    br_wr_j <= br_wr_j_table;
    sc_issue <= sc_issue_table;
    sc_b_sel <= sc_b_sel_table;
    sc_b_ed <= sc_b_ed_table;
    sc_e_sel <= sc_e_sel_table;
    sc_e_ctx <= sc_e_ctx_table;
    sc_ewr <= sc_ewr_table;
    sc_ewr_ctx <= sc_ewr_ctx_table;
    sc_ewr_sel <= sc_ewr_sel_table;
    sc_b2_sel <= sc_b2_sel_table;
    sc_gwr <= sc_gwr_table;
    sc_gwr_sel <= sc_gwr_sel_table;
    res_cap <= res_cap_table;
    res_ctx <= res_ctx_table;
    mem_en <= mem_en_table;
    mem_wr <= mem_wr_table;
    mem_word <= mem_word_table;
    mem_pair <= mem_pair_table;
    mem_load <= mem_load_table;
    mem_load_pair <= mem_load_pair_table;
    mem_load_energy <= mem_load_energy_table;
    mul_a_sel <= mul_a_sel_table;
    mul_a_ed <= mul_a_ed_table;
    mul_c_sel <= mul_c_sel_table;
    mul_acc_kind <= mul_acc_kind_table;
    mul_acc_sel <= mul_acc_sel_table;
    mul_sub <= mul_sub_table;
    mul_dst_ctx <= mul_dst_ctx_table;
    mul_dst_e <= mul_dst_e_table;
    mul_dst_e_j <= mul_dst_e_j_table;
    mul_dst_u <= mul_dst_u_table;
    mul_dst_u_sel <= mul_dst_u_sel_table;
    mul_dst_p <= mul_dst_p_table;
    mul_dst_p_sel <= mul_dst_p_sel_table;
    mul_dst_d <= mul_dst_d_table;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= 7'd0;
      ctx_valid <= 2'b00;
      accepted <= 6'd0;
      busy_q <= 1'b0;
    end else begin
      slot_time <= slot_time_next;

      for (int c = 0; c < 2; c++) begin
        if (start && start_ctx == 1'(c)) begin
          ctx_valid[c] <= 1'b1;
        end else if (running && finish[c]) begin
          ctx_valid[c] <= 1'b0;
        end
      end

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
  assign branch_read = br_rd && ctx_valid[br_rd_ctx];
  assign branch_addr = {ctx_lattice[br_rd_ctx], br_rd_j};

  always_ff @(posedge clk) begin
    branch_q <= branch_data;
  end

  // Coefficient store requests
  for (genvar k = 0; k < 2; k++) begin : g_macro
    assign coef_enable[k] = mem_en[k] && ctx_valid[k];
    assign coef_write[k] = mem_wr[k];
    assign coef_word[k] = mem_word[k];
    assign coef_wdata[k] = (mem_word[k] >= 5'd18)
                           ? {energy[2 * mem_pair[k][1:0] + 1], energy[2 * mem_pair[k][1:0]]}
                           : {coef[2 * mem_pair[k] + 1], coef[2 * mem_pair[k]]};
    assign coef_lattice[k] = ctx_lattice[k];
    assign coef_reseed[k] = ctx_reseed[k] && ctx_valid[k];
  end

  // Complex multipliers
  for (genvar x = 0; x < NUM_CMUL; x++) begin : g_mul
    logic [31:0] a_raw;

    assign a_raw = mul_a_sel[x][5] ? update[mul_a_sel[x][4:0]] : evec[mul_a_sel[x][3:0]];
    assign mul_a[x] = mul_a_ed[x] ? error(a_raw, ctx_decision[mul_a_sel[x][3]]) : a_raw;
    assign mul_c[x] = mul_c_sel[x][5] ? gain[mul_c_sel[x][3:0]] : coef[mul_c_sel[x][4:0]];
    assign mul_shift[x] = mul_c_sel[x][5] ? gain_shift[mul_c_sel[x][3:0]] : 5'd13;

    always_comb begin
      case (mul_acc_kind[x])
        2'd1: mul_acc[x] = evec[mul_acc_sel[x][3:0]];
        2'd2: mul_acc[x] = coef[mul_acc_sel[x]];
        default: mul_acc[x] = 32'd0;
      endcase
    end

    rake_cmul u_cmul (
      .clk      (clk),
      .a        (mul_a[x]),
      .c        (mul_c[x]),
      .shift    (mul_shift[x]),
      .acc      (mul_acc[x]),
      .subtract (mul_sub[x]),
      .result   (mul_result[x])
    );
  end

  // Scalar unit
  assign sc_pivot = sc_b_ed ? error(evec[sc_b_sel], ctx_decision[sc_b_sel[3]]) : evec[sc_b_sel];

  rake_scalar_unit u_scalar (
    .clk         (clk),
    .issue       (sc_issue),
    .pivot       (sc_pivot),
    .energy_in   (energy[sc_e_sel]),
    .forget      (ctx_forget[sc_e_ctx]),
    .energy_out  (sc_energy_out),
    .pivot_again (evec[sc_b2_sel]),
    .recip       (sc_recip),
    .exponent    (sc_exponent),
    .gain        (sc_gain),
    .gain_shift  (sc_gain_shift)
  );

  // Every register below decodes its own write enables, so each write is a
  // small multiplexer in front of one register rather than a shifter.

  // Working vector e, then the joint-process partial sums in place
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (br_wr && ctx_valid[br_wr_ctx] && {br_wr_ctx, br_wr_j} == 4'(i)) begin
        evec[i] <= branch_q;
      end
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (mul_dst_e[x] && ctx_valid[mul_dst_ctx[x]] && {mul_dst_ctx[x], mul_dst_e_j[x]} == 4'(i)) begin
          evec[i] <= mul_result[x];
        end
      end
    end
  end

  // Filter outputs held for the coefficient updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < UpdateRegs; i++) begin
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (mul_dst_u[x] && ctx_valid[mul_dst_ctx[x]] && mul_dst_u_sel[x] == 5'(i)) begin
          update[i] <= mul_result[x];
        end
      end
    end
  end

  // Hard decisions of the lattice outputs
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (mul_dst_d[x] && ctx_valid[c] && mul_dst_ctx[x] == 1'(c)) begin
          ctx_decision[c] <= {mul_result[x][31], mul_result[x][15]};
        end
      end
    end
  end

  // Coefficient and weight words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * CoefPairs; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (mem_load[k] && ctx_valid[k] && !mem_load_energy[k] && mem_load_pair[k] == 4'(i / 2)) begin
          coef[i] <= (i % 2 == 1) ? coef_rdata[k][63:32] : coef_rdata[k][31:0];
        end
      end
      for (int x = 0; x < NUM_CMUL; x++) begin
        if (mul_dst_p[x] && ctx_valid[mul_dst_ctx[x]] && mul_dst_p_sel[x] == 5'(i)) begin
          coef[i] <= mul_result[x];
        end
      end
    end
  end

  // Energy words
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * EnergyPairs; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (mem_load[k] && ctx_valid[k] && mem_load_energy[k] && mem_load_pair[k][1:0] == 2'(i / 2)) begin
          energy[i] <= (i % 2 == 1) ? coef_rdata[k][63:32] : coef_rdata[k][31:0];
        end
      end
      if (sc_ewr && ctx_valid[sc_ewr_ctx] && sc_ewr_sel == 3'(i)) begin
        energy[i] <= sc_energy_out;
      end
    end
  end

  // Normalized pivots
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (sc_gwr && ctx_valid[sc_gwr_sel[3]] && sc_gwr_sel == 4'(i)) begin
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
      res_valid <= res_cap && ctx_valid[res_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (res_cap) begin
      res_index <= ctx_lattice[res_ctx];
      res_y <= evec[{res_ctx, 3'd7}];
      res_rj <= sc_recip;
      res_pj <= sc_exponent;
    end
  end

endmodule
