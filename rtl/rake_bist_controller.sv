// March C- controller for all 20 macros
//
// When bist_mode rises, the controller waits until all four partition collars have
// switched their macros to BIST, then runs March C- over addresses 0 to 511 on port A and
// again on port B of the two-port macro, through two register stages to all partitions.
// Once the last read has been compared, done, pass and the fail map are held. The core
// stays halted from BIST entry until the core reset, which also aborts a run.
module rake_bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic [3:0]  bist_ack,
  input  logic [19:0] bist_fail,

  output logic        part_bist_mode,
  output logic        part_bist_valid,
  output logic        part_bist_write,
  output logic [8:0]  part_bist_addr,
  output logic        part_bist_data,
  output logic        part_bist_port_b,

  output logic        halted,
  output logic        done,
  output logic        pass,
  output logic [19:0] fail_map
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 15;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    MARCH,
    DRAIN,
    FINISHED
  } bist_state_t;

  bist_state_t state;
  logic        mode_seen;
  logic        all_ack;
  logic [19:0] fail_seen;

  // Partition feedback, registered at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_ack   <= 1'b0;
      fail_seen <= '0;
    end else begin
      all_ack   <= &bist_ack;
      fail_seen <= bist_fail;
    end
  end

  // March position
  logic [2:0] element;
  logic [8:0] address;
  logic       operation;
  logic       port_b;
  logic       two_operations;
  logic       descending;
  logic       element_end;
  logic       pass_end;
  logic       issue;

  assign two_operations = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign element_end    = (descending ? (address == 9'd0) : (address == 9'd511)) &&
                          (operation || !two_operations);
  assign pass_end       = element_end && (element == 3'(LAST_ELEMENT));
  assign issue          = (state == MARCH);

  logic [7:0] drain_count;

  // Mode edge
  // mode_seen and the command pipeline's bist_mode bit hold the same value, and
  // synthesis merges the two unless both are kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_seen <= 1'b0;
    end else begin
      mode_seen <= bist_mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      halted      <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      fail_map    <= '0;
      element     <= '0;
      address     <= '0;
      operation   <= 1'b0;
      port_b      <= 1'b0;
      drain_count <= '0;
    end else begin
      if (bist_mode && !mode_seen) begin
        state    <= ENTRY;
        halted   <= 1'b1;
        done     <= 1'b0;
        pass     <= 1'b0;
        fail_map <= '0;
      end else if (!bist_mode && (state != FINISHED)) begin
        state <= IDLE;
      end else begin
        case (state)
          ENTRY: begin
            element   <= '0;
            address   <= '0;
            operation <= 1'b0;
            port_b    <= 1'b0;
            if (all_ack) begin
              state <= MARCH;
            end
          end

          MARCH: begin
            if (two_operations && !operation) begin
              operation <= 1'b1;
            end else begin
              operation <= 1'b0;
              if (element_end) begin
                element <= pass_end ? 3'd0 : element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
                if (pass_end) begin
                  port_b <= 1'b1;
                  if (port_b) begin
                    state       <= DRAIN;
                    drain_count <= 8'(DRAIN_CYCLES);
                  end
                end
              end else begin
                address <= descending ? address - 9'd1 : address + 9'd1;
              end
            end
          end

          DRAIN: begin
            drain_count <= drain_count - 8'd1;
            if (drain_count == 8'd0) begin
              state    <= FINISHED;
              done     <= 1'b1;
              pass     <= (fail_seen == '0);
              fail_map <= fail_seen;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  logic command_write;
  logic command_data;

  assign command_write = (element == 3'd0) || operation;
  assign command_data  = command_write ? ((element == 3'd1) || (element == 3'd3))
                                       : ((element == 3'd2) || (element == 3'd4));

  // Command pipeline: one register here, one beside the partitions
  logic [13:0] command;
  logic [13:0] command_out;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command     <= '0;
      command_out <= '0;
    end else begin
      command     <= {bist_mode, issue, command_write, address, command_data, port_b};
      command_out <= command;
    end
  end

  assign {part_bist_mode, part_bist_valid, part_bist_write, part_bist_addr, part_bist_data,
          part_bist_port_b} = command_out;

endmodule
