// Partition: despreading, lattice processing and combining for 12 user slots
//
// Samples from the broadcast bus fill the two sample rings. At each taken strobe the
// scheduler builds the period's lattice list, the despreader turns each lattice's 16
// chips into eight branches in the branch ring, and the lattice engine processes the
// lattices in order from there. The combiner merges each slot's fingers into one symbol
// for the output FIFO. The BIST collar owns the five macros while bist_mode is set.
module rake_partition #(
  parameter int NUM_CMUL = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic [1:0]   partition_id,

  input  logic         smp_wr_valid,
  input  logic         smp_wr_ring,
  input  logic [7:0]   smp_wr_addr,
  input  logic [63:0]  smp_wr_data,

  input  logic         sym_start,
  input  logic [2:0]   sym_carrier_active,
  input  logic [6:0]   sym_chip_base,

  input  logic [11:0]  cfg_slot_enable,
  input  logic [47:0]  cfg_slot_code,
  input  logic [47:0]  cfg_slot_forget,
  input  logic [47:0]  cfg_scramble,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_first,
  input  logic [31:0]  upd_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_user,
  output logic [31:0]  out_data,

  output logic [11:0]  stat_overflow,
  output logic         stat_overrun,
  input  logic         stat_clear,
  output logic [10:0]  stat_cycles,
  output logic         init_done,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_port_b,
  output logic         bist_ack,
  output logic [4:0]   bist_fail
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  logic engine_done;
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, engine_done};

  logic rst_local_n;

  rake_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_local_n)
  );

  // Partition number
  // The tie at the top is static, but the port carries an input budget like any
  // other, so we register it once before the header decode and the user number.
  logic [1:0] partition_number;

  always_ff @(posedge clk_core) begin
    partition_number <= partition_id;
  end

  // BIST collar
  logic         engine_busy;
  logic         macro_hold;
  logic         macro_bist_en;
  logic         macro_bist_write;
  logic [8:0]   macro_bist_addr;
  logic         macro_bist_data;
  logic         ring_bist_enable;
  logic         branch_a_bist_enable;
  logic         branch_b_bist_enable;
  logic         coef_bist_enable;
  logic [127:0] ring_read_data;
  logic [31:0]  branch_a_read_data;
  logic [31:0]  branch_read_data;
  logic [127:0] coef_read_data;

  rake_bist_collar u_bist_collar (
    .clk                  (clk_core),
    .rst_n                (rst_local_n),
    .functional_busy      (engine_busy || !init_done),
    .bist_mode            (bist_mode),
    .bist_valid           (bist_valid),
    .bist_write           (bist_write),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_port_b          (bist_port_b),
    .bist_ack             (bist_ack),
    .bist_fail            (bist_fail),
    .macro_hold           (macro_hold),
    .macro_bist_en        (macro_bist_en),
    .macro_bist_write     (macro_bist_write),
    .macro_bist_addr      (macro_bist_addr),
    .macro_bist_data      (macro_bist_data),
    .ring_bist_enable     (ring_bist_enable),
    .branch_a_bist_enable (branch_a_bist_enable),
    .branch_b_bist_enable (branch_b_bist_enable),
    .coef_bist_enable     (coef_bist_enable),
    .ring_read_data       (ring_read_data),
    .branch_a_read_data   (branch_a_read_data),
    .branch_b_read_data   (branch_read_data),
    .coef_read_data       (coef_read_data)
  );

  // Sample rings
  logic       ring_read_request;
  logic [7:0] ring_read_addr;
  logic       ring_read_grant;

  rake_sample_rings u_sample_rings (
    .clk          (clk_core),
    .rst_n        (rst_local_n),
    .test_mode    (test_mode),
    .macro_hold   (macro_hold),
    .wr_valid     (smp_wr_valid),
    .wr_ring      (smp_wr_ring),
    .wr_addr      (smp_wr_addr),
    .wr_data      (smp_wr_data),
    .read_request (ring_read_request),
    .read_addr    (ring_read_addr),
    .read_grant   (ring_read_grant),
    .read_data    (ring_read_data),
    .bist_en      (macro_bist_en),
    .bist_enable  (ring_bist_enable),
    .bist_write   (macro_bist_write),
    .bist_addr    (macro_bist_addr[7:0]),
    .bist_wdata   ({64{macro_bist_data}})
  );

  // Scheduler
  logic         strobe_taken;
  logic         period_start;
  logic [35:0]  lattice_mask;
  logic [6:0]   chip_base;
  logic [23:0]  slot_carrier;
  logic [35:0]  finger_enable;
  logic [215:0] finger_delay;
  logic [35:0]  finger_reseed;
  logic         lat_valid;
  logic         lat_ready;
  logic [5:0]   lat_index;
  logic [3:0]   lat_forget;
  logic         lat_reseed;
  logic         symbol_valid;
  logic [3:0]   symbol_slot;
  logic [31:0]  symbol_data;
  logic         symbol_last;

  rake_scheduler u_scheduler (
    .clk                (clk_core),
    .rst_n              (rst_local_n),
    .scan_en            (scan_en),
    .halt               (macro_hold),
    .partition_id       (partition_number),
    .sym_start          (sym_start),
    .sym_carrier_active (sym_carrier_active),
    .sym_chip_base      (sym_chip_base),
    .cfg_slot_enable    (cfg_slot_enable),
    .cfg_slot_forget    (cfg_slot_forget),
    .finger_enable      (finger_enable),
    .finger_reseed      (finger_reseed),
    .strobe_taken       (strobe_taken),
    .period_start       (period_start),
    .lattice_mask       (lattice_mask),
    .chip_base          (chip_base),
    .slot_carrier       (slot_carrier),
    .lat_valid          (lat_valid),
    .lat_ready          (lat_ready),
    .lat_index          (lat_index),
    .lat_forget         (lat_forget),
    .lat_reseed         (lat_reseed),
    .symbol_valid       (symbol_valid),
    .symbol_last        (symbol_last),
    .stat_clear         (stat_clear),
    .stat_overrun       (stat_overrun),
    .stat_cycles        (stat_cycles)
  );

  // Despreader
  logic       branch_write_enable;
  logic [8:0] branch_write_addr;
  logic [31:0] branch_write_data;
  logic [5:0] branch_count;

  rake_despreader u_despreader (
    .clk                 (clk_core),
    .rst_n               (rst_local_n),
    .scan_en             (scan_en),
    .halt                (macro_hold),
    .period_start        (period_start),
    .lattice_mask        (lattice_mask),
    .chip_base           (chip_base),
    .slot_carrier        (slot_carrier),
    .finger_delay        (finger_delay),
    .slot_code           (cfg_slot_code),
    .scramble            (cfg_scramble),
    .ring_read_request   (ring_read_request),
    .ring_read_addr      (ring_read_addr),
    .ring_read_grant     (ring_read_grant),
    .ring_read_data      (ring_read_data),
    .branch_write_enable (branch_write_enable),
    .branch_write_addr   (branch_write_addr),
    .branch_write_data   (branch_write_data),
    .branch_count        (branch_count)
  );

  // Branch ring, written by the despreader and read by the engine
  logic       branch_read_enable;
  logic [8:0] branch_read_addr;
  logic [31:0] branch_a_dout;
  logic [31:0] branch_b_dout;

  rake_sram_2p512x32 u_branch_ring (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .write_enable  (branch_write_enable && !macro_hold),
    .write_addr    (branch_write_addr),
    .write_data    (branch_write_data),
    .read_enable   (branch_read_enable && !macro_hold),
    .read_addr     (branch_read_addr),
    .read_data     (branch_b_dout),
    .bist_en       (macro_bist_en),
    .bist_a_enable (branch_a_bist_enable),
    .bist_a_write  (macro_bist_write),
    .bist_a_addr   (macro_bist_addr),
    .bist_a_wdata  ({32{macro_bist_data}}),
    .bist_a_rdata  (branch_a_dout),
    .bist_b_enable (branch_b_bist_enable),
    .bist_b_write  (macro_bist_write),
    .bist_b_addr   (macro_bist_addr),
    .bist_b_wdata  ({32{macro_bist_data}})
  );

  // Collar read registers
  // The engine registers port B itself, one cycle after its read, so it takes the
  // macro output directly. This copy would put every branch one position late.
  always_ff @(posedge clk_core) begin
    branch_a_read_data <= branch_a_dout;
    branch_read_data   <= branch_b_dout;
  end

  // Finger table
  logic        stage_valid;
  logic        stage_ready;
  logic [5:0]  stage_lattice;
  logic [1:0]  stage_word;
  logic [63:0] stage_data;
  logic        res_valid;
  logic [5:0]  res_index;
  logic [31:0] res_y;
  logic [15:0] res_rj;
  logic [4:0]  res_pj;

  rake_finger_table u_finger_table (
    .clk           (clk_core),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .partition_id  (partition_number),
    .init_done     (init_done && !macro_hold),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_first     (upd_first),
    .upd_data      (upd_data),
    .stage_valid   (stage_valid),
    .stage_ready   (stage_ready),
    .stage_lattice (stage_lattice),
    .stage_word    (stage_word),
    .stage_data    (stage_data),
    .strobe_taken  (strobe_taken),
    .lattice_mask  (lattice_mask),
    .result_valid  (res_valid),
    .result_index  (res_index),
    .finger_enable (finger_enable),
    .finger_delay  (finger_delay),
    .finger_reseed (finger_reseed)
  );

  // Lattice engine and coefficient store
  logic             coef_stage_ready;
  logic [1:0]       coef_enable;
  logic [1:0]       coef_write;
  logic [1:0][4:0]  coef_word;
  logic [1:0][63:0] coef_wdata;
  logic [1:0][5:0]  coef_lattice;
  logic [1:0]       coef_reseed;
  logic [1:0][63:0] coef_rdata;
  logic [1:0][63:0] coef_bist_rdata;

  rake_lattice_engine #(
    .NUM_CMUL (NUM_CMUL)
  ) u_lattice_engine (
    .clk          (clk_core),
    .rst_n        (rst_local_n),
    .period_start (period_start),
    .branch_count (branch_count),
    .busy         (engine_busy),
    .done         (engine_done),
    .lat_valid    (lat_valid),
    .lat_ready    (lat_ready),
    .lat_index    (lat_index),
    .lat_forget   (lat_forget),
    .lat_reseed   (lat_reseed),
    .branch_read  (branch_read_enable),
    .branch_addr  (branch_read_addr),
    .branch_data  (branch_b_dout),
    .coef_enable  (coef_enable),
    .coef_write   (coef_write),
    .coef_word    (coef_word),
    .coef_wdata   (coef_wdata),
    .coef_lattice (coef_lattice),
    .coef_reseed  (coef_reseed),
    .coef_rdata   (coef_rdata),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_y        (res_y),
    .res_rj       (res_rj),
    .res_pj       (res_pj)
  );

  // Staging writes stop with the functional side, so the macros fall idle for BIST
  assign stage_ready = coef_stage_ready && !macro_hold;

  rake_coef_store u_coef_store (
    .clk           (clk_core),
    .rst_n         (rst_local_n),
    .test_mode     (test_mode),
    .eng_enable    (coef_enable),
    .eng_write     (coef_write),
    .eng_word      (coef_word),
    .eng_wdata     (coef_wdata),
    .eng_lattice   (coef_lattice),
    .eng_reseed    (coef_reseed),
    .eng_rdata     (coef_rdata),
    .stage_valid   (stage_valid && !macro_hold),
    .stage_ready   (coef_stage_ready),
    .stage_lattice (stage_lattice),
    .stage_word    (stage_word),
    .stage_data    (stage_data),
    .init_done     (init_done),
    .bist_en       ({2{macro_bist_en}}),
    .bist_enable   ({2{coef_bist_enable}}),
    .bist_write    ({2{macro_bist_write}}),
    .bist_addr     ({2{macro_bist_addr}}),
    .bist_wdata    ({2{{64{macro_bist_data}}}}),
    .bist_rdata    (coef_bist_rdata)
  );

  assign coef_read_data = coef_bist_rdata;

  // Combiner and output FIFO
  rake_combiner u_combiner (
    .clk          (clk_core),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .halt         (macro_hold),
    .lattice_mask (lattice_mask),
    .res_valid    (res_valid),
    .res_index    (res_index),
    .res_y        (res_y),
    .res_rj       (res_rj),
    .res_pj       (res_pj),
    .symbol_valid (symbol_valid),
    .symbol_slot  (symbol_slot),
    .symbol_data  (symbol_data),
    .symbol_last  (symbol_last)
  );

  rake_output_fifo u_output_fifo (
    .clk           (clk_core),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .flush         (macro_hold),
    .partition_id  (partition_number),
    .symbol_valid  (symbol_valid),
    .symbol_slot   (symbol_slot),
    .symbol_data   (symbol_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_user      (out_user),
    .out_data      (out_data),
    .stat_clear    (stat_clear),
    .stat_overflow (stat_overflow)
  );

endmodule
