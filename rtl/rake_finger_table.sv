// Finger table: update staging, pending and active finger entries, reseed flags
//
// One finger update (header and eight gain words) is buffered at a time. Its gains are
// written as four pair words into the lattice's staging area of the coefficient store,
// and then its delay and enable wait in the pending table. At each strobe the taken
// pending entries move into the active table and mark their lattice for a reseed, which
// the lattice's next processed visit consumes. A strobe during the staging writes of a
// lattice that still waits for its reseed takes that update at once. upd_ready and
// stage_data are registers, and the header is decoded from registered fields, so no port
// sees logic beyond a gate.
module rake_finger_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   partition_id,
  input  logic         init_done,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic         upd_first,
  input  logic [31:0]  upd_data,

  output logic         stage_valid,
  input  logic         stage_ready,
  output logic [5:0]   stage_lattice,
  output logic [1:0]   stage_word,
  output logic [63:0]  stage_data,

  input  logic         strobe_taken,
  input  logic [35:0]  lattice_mask,
  input  logic         result_valid,
  input  logic [5:0]   result_index,

  output logic [35:0]  finger_enable,
  output logic [215:0] finger_delay,
  output logic [35:0]  finger_reseed
);

  localparam int LATTICES   = 36;
  localparam int GAIN_WORDS = 8;

  typedef enum logic [1:0] {
    RECEIVE,
    WRITE
  } state_t;

  state_t     state;
  logic [3:0] word_count;
  logic       word_accept;
  logic       header_accept;
  logic       gain_accept;
  logic       gains_complete;
  logic       stage_done;
  logic       receive_next;

  assign word_accept    = upd_valid && upd_ready;
  assign header_accept  = word_accept && upd_first;
  assign gain_accept    = word_accept && !upd_first && (word_count != 4'd0);
  assign gains_complete = gain_accept && (word_count == 4'(GAIN_WORDS));

  // Ready register
  // The ready follows the next state, so it is low in the cycle after the last gain
  // word. init_done reaches it a cycle late, which only delays the first update.
  assign receive_next = (state == RECEIVE) ? !gains_complete : stage_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= init_done && receive_next;
    end
  end

  // Header fields
  logic [5:0] header_slot;
  logic [1:0] header_finger;
  logic [5:0] update_delay;
  logic       update_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= RECEIVE;
      word_count    <= '0;
      stage_word    <= '0;
      header_slot   <= '0;
      header_finger <= '0;
      update_delay  <= '0;
      update_enable <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (header_accept) begin
            word_count    <= 4'd1;
            header_slot   <= upd_data[5:0];
            header_finger <= upd_data[7:6];
            update_delay  <= upd_data[13:8];
            update_enable <= upd_data[14];
          end else if (gain_accept) begin
            if (gains_complete) begin
              word_count <= '0;
              stage_word <= '0;
              state      <= WRITE;
            end else begin
              word_count <= word_count + 4'd1;
            end
          end
        end

        WRITE: begin
          if (stage_valid && stage_ready) begin
            stage_word <= stage_word + 2'd1;
            if (stage_word == 2'd3) begin
              state <= RECEIVE;
            end
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // Header decode: lattice 3*(slot - 12*id) + finger
  // The eight gain words give the decode at least eight cycles, so the lattice is
  // taken from the registered header while receiving and held for the staging writes.
  logic [5:0] header_local_slot;

  assign header_local_slot = header_slot - 6'(12 * partition_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_lattice <= '0;
    end else if (state == RECEIVE) begin
      stage_lattice <= 6'(3 * header_local_slot) + 6'(header_finger);
    end
  end

  assign stage_done = (state == WRITE) && stage_valid && stage_ready && (stage_word == 2'd3);

  // Gain buffer, antenna 0 ends up in the lowest word
  logic         gain_clk;
  logic [255:0] gains;

  rake_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_accept),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gains <= {upd_data, gains[255:32]};
  end

  // Staging writes
  // A lattice whose reseed visit is still due this period reads its staging words, so
  // the new gains wait until that visit has produced its result. The first write cycle
  // only loads the data register.
  //
  // The wait is registered, and the lattice mask is itself registered a cycle after each
  // strobe, so no write goes out in the two cycles after a strobe, while the wait may
  // still show the old period.
  logic       primed;
  logic       reseed_wait;
  logic [1:0] strobe_seen;
  logic [1:0] next_word;

  assign next_word = stage_word + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed      <= 1'b0;
      reseed_wait <= 1'b0;
      strobe_seen <= '0;
    end else begin
      primed      <= (state == WRITE) && !stage_done;
      reseed_wait <= finger_reseed[stage_lattice] && lattice_mask[stage_lattice];
      strobe_seen <= {strobe_seen[0], strobe_taken};
    end
  end

  // Early take
  // A strobe that finds the staging lattice still carrying a reseed flag takes the update
  // under way, because the coming reseed visit would otherwise read pair words of two
  // updates. Its remaining writes go out at once, well before the engine's first access of
  // the period, which waits for the despreader's first 16 chips.
  logic early_take;
  logic taken;

  assign early_take = strobe_taken && (state == WRITE) && !taken && finger_reseed[stage_lattice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (stage_done) begin
      taken <= 1'b0;
    end else if (early_take) begin
      taken <= 1'b1;
    end
  end

  assign stage_valid = (state == WRITE) && primed && (taken || !reseed_wait && strobe_seen == 2'b00);

  always_ff @(posedge clk) begin
    if (!primed) begin
      stage_data <= gains[63:0];
    end else if (stage_valid && stage_ready) begin
      stage_data <= gains[64*next_word +: 64];
    end
  end

  // Pending and active entries
  logic [35:0] pending;

  for (genvar l = 0; l < LATTICES; l++) begin : g_lattice
    logic target;
    logic staging;
    logic entry;
    logic load;
    logic take;
    logic early;
    logic pending_clk;
    logic active_clk;

    // The entry is written as the update enters its staging writes. A pending entry of the
    // same lattice is never taken from then on, so it can be overwritten.
    assign target  = (stage_lattice == 6'(l));
    assign staging = (state == WRITE) && target;
    assign entry   = gains_complete && target;
    assign load    = stage_done && staging && !taken;
    assign take    = strobe_taken && pending[l] && !staging;
    assign early   = early_take && target;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[l]       <= 1'b0;
        finger_reseed[l] <= 1'b0;
      end else begin
        if (early) begin
          pending[l] <= 1'b0;
        end else if (load) begin
          pending[l] <= 1'b1;
        end else if (take) begin
          pending[l] <= 1'b0;
        end

        if (take) begin
          finger_reseed[l] <= 1'b1;
        end else if (result_valid && result_index == 6'(l)) begin
          finger_reseed[l] <= 1'b0;
        end
      end
    end

    // Entries
    rake_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (entry),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    rake_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (take || early),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    logic [6:0] pending_entry;
    logic       active_enable;
    logic [5:0] active_delay;

    always_ff @(posedge pending_clk) begin
      pending_entry <= {update_enable, update_delay};
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_enable <= 1'b0;
      end else begin
        active_enable <= pending_entry[6];
      end
    end

    always_ff @(posedge active_clk) begin
      active_delay <= pending_entry[5:0];
    end

    assign finger_enable[l]       = active_enable;
    assign finger_delay[6*l +: 6] = active_delay;
  end

endmodule
