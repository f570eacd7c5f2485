// Test access port
//
// The TAP runs on tck and holds a 4-bit instruction register and three data registers
// (IDCODE, MBIST_STATUS and the bypass bit, which SCAN_MODE and MBIST_RUN also select).
// Loading an instruction sets the mode register, whose test_mode bit leaves without a
// synchronizer, and whose BIST request is synchronized into clk_core. The mode register
// must stay out of the scan chains, because the test mode it holds has to survive shift.
module rake_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        test_mode,
  output logic        bist_mode,

  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [19:0] bist_fail_map
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE    = 4'b0100;
  localparam logic [3:0]  IR_MBIST_RUN    = 4'b0101;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1A52_E001;

  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  rake_tap_controller u_tap_controller (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IR_IDCODE;
    end else if (capture_ir) begin
      ir_shift <= IR_CAPTURE;
    end else if (shift_ir) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // Mode register
  logic bist_request;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode    <= 1'b0;
      bist_request <= 1'b0;
    end else if (test_logic_reset) begin
      test_mode    <= 1'b0;
      bist_request <= 1'b0;
    end else if (update_ir && (ir_shift != IR_MBIST_STATUS)) begin
      test_mode    <= (ir_shift == IR_SCAN_MODE);
      bist_request <= (ir_shift == IR_MBIST_RUN);
    end
  end

  // BIST request into clk_core
  logic bist_synced;

  rake_sync #(
    .WIDTH (1)
  ) u_bist_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (bist_request),
    .sync_out (bist_synced)
  );

  assign bist_mode = bist_synced && !test_mode;

  // BIST result into tck; pass and the map are stable once done is seen
  logic done_synced;

  rake_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (bist_done),
    .sync_out (done_synced)
  );

  // Data registers
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {10'd0, done_synced ? {bist_fail_map, bist_pass} : 21'd0,
                                      done_synced};
        default:         dr_shift <= '0;
      endcase
    end else if (shift_dr) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[21:0] <= {tap_tdi, dr_shift[21:1]};
        default:         dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // TDO changes on the falling edge of tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (shift_ir) begin
      tap_tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
