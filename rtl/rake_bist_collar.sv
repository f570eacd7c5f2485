// BIST collar: switches the five macros to their BIST ports and checks March reads
//
// On bist_mode we stop the functional side and wait until the lattice engine and the
// initialization pass have left the coefficient macros, hold every functional and BIST
// enable low for a cycle, raise BIST_EN, wait a cycle with the enables still low and then
// acknowledge, because the macros allow no access in the cycle before or after BIST_EN
// changes. Exit runs the same steps in reverse. March commands are registered here and applied to all five macros (port B of
// the branch ring alone when bist_port_b is set), and each read is compared in the cycle
// after its registered output, into a sticky fail bit per macro. After a BIST run the
// functional side stays held until the next core reset.
module rake_bist_collar (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         functional_busy,

  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_port_b,
  output logic         bist_ack,
  output logic [4:0]   bist_fail,

  output logic         macro_hold,
  output logic         macro_bist_en,
  output logic         macro_bist_write,
  output logic [8:0]   macro_bist_addr,
  output logic         macro_bist_data,
  output logic         ring_bist_enable,
  output logic         branch_a_bist_enable,
  output logic         branch_b_bist_enable,
  output logic         coef_bist_enable,

  input  logic [127:0] ring_read_data,
  input  logic [31:0]  branch_a_read_data,
  input  logic [31:0]  branch_b_read_data,
  input  logic [127:0] coef_read_data
);

  typedef enum logic [3:0] {
    OFF,
    DRAIN,
    ENTRY_HOLD,
    ENTRY_SWITCH,
    ENTRY_WAIT,
    ACTIVE,
    EXIT_HOLD,
    EXIT_SWITCH,
    EXIT_WAIT,
    HELD
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] quiet_cycles;

  // The coefficient store registers its requests, so its macros are idle one cycle
  // after the engine and the initialization pass stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (state != DRAIN || functional_busy) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 2'd2) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      OFF, HELD: begin
        if (bist_mode) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet_cycles == 2'd2) begin
          state_next = ENTRY_HOLD;
        end
      end
      ENTRY_HOLD:   state_next = ENTRY_SWITCH;
      ENTRY_SWITCH: state_next = ENTRY_WAIT;
      ENTRY_WAIT:   state_next = ACTIVE;
      ACTIVE: begin
        if (!bist_mode) begin
          state_next = EXIT_HOLD;
        end
      end
      EXIT_HOLD:    state_next = EXIT_SWITCH;
      EXIT_SWITCH:  state_next = EXIT_WAIT;
      EXIT_WAIT:    state_next = HELD;
      default:      state_next = OFF;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= OFF;
      macro_hold    <= 1'b0;
      macro_bist_en <= 1'b0;
      bist_ack      <= 1'b0;
    end else begin
      state         <= state_next;
      macro_hold    <= (state_next != OFF);
      macro_bist_en <= (state_next == ENTRY_SWITCH) || (state_next == ENTRY_WAIT) ||
                       (state_next == ACTIVE) || (state_next == EXIT_HOLD);
      bist_ack      <= (state_next == ACTIVE) || (state_next == EXIT_HOLD) ||
                       (state_next == EXIT_SWITCH) || (state_next == EXIT_WAIT);
    end
  end

  // March command register
  logic command_valid;
  logic command_port_b;
  logic command_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= bist_valid && bist_mode && (state == ACTIVE);
    end
  end

  always_ff @(posedge clk) begin
    command_port_b   <= bist_port_b;
    macro_bist_write <= bist_write;
    macro_bist_addr  <= bist_addr;
    macro_bist_data  <= bist_data;
  end

  // The 256-word rings ignore the upper half of the address range
  logic command_apply;

  assign command_apply        = command_valid && (state == ACTIVE);
  assign command_read         = command_apply && !macro_bist_write;
  assign ring_bist_enable     = command_apply && !command_port_b && !macro_bist_addr[8];
  assign branch_a_bist_enable = command_apply && !command_port_b;
  assign branch_b_bist_enable = command_apply && command_port_b;
  assign coef_bist_enable     = command_apply && !command_port_b;

  // Read check: output at +1, registered at +2, compared here
  logic [3:0] read_pending;
  logic [3:0] read_check;
  logic       expected_pending;
  logic       expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_check   <= '0;
    end else begin
      read_pending <= {command_read && !command_port_b,
                       command_read && command_port_b,
                       command_read && !command_port_b,
                       command_read && !command_port_b && !macro_bist_addr[8]};
      read_check   <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    expected_pending <= macro_bist_data;
    expected         <= expected_pending;
  end

  logic [4:0] mismatch;

  assign mismatch[0] = read_check[0] && (ring_read_data[63:0] != {64{expected}});
  assign mismatch[1] = read_check[0] && (ring_read_data[127:64] != {64{expected}});
  assign mismatch[2] = (read_check[1] && (branch_a_read_data != {32{expected}})) ||
                       (read_check[2] && (branch_b_read_data != {32{expected}}));
  assign mismatch[3] = read_check[3] && (coef_read_data[63:0] != {64{expected}});
  assign mismatch[4] = read_check[3] && (coef_read_data[127:64] != {64{expected}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (state == OFF || state == HELD) begin
      if (bist_mode) begin
        bist_fail <= '0;
      end
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
