// ----------------------------------------------------------------------
// mhe_ring_node.sv    Ring node, its registers and crossings
// ----------------------------------------------------------------------

module mhe_ring_node
  import mhe_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [40:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [40:0] ring_out_data,

  input  logic        clk,
  input  logic        clk_ring_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_run,
  output logic [3:0]  core_size,
  input  logic        core_busy,
  input  logic        root_taken,
  input  logic        range_error,
  input  logic        pad_error
);

  localparam int ERRORS    = 2;
  localparam int HOLDOFF   = 15;
  localparam int BUSY_HOLD = 16;

  logic [15:0]       subtree_count;
  logic [15:0]       subtree_count_next;
  logic [15:0]       subtree_gray;
  logic [4:0]        busy_hold;
  logic              busy_flag;
  logic [ERRORS-1:0] error_event;
  logic [ERRORS-1:0] error_pending;
  logic [ERRORS-1:0] error_toggle;
  logic [3:0]        error_holdoff [ERRORS];
  logic [3:0]        size_sync;

  logic [15:0]       subtree_gray_ring;
  logic [15:0]       subtree_ring;
  logic              busy_ring;
  logic [ERRORS-1:0] error_toggle_ring;
  logic [ERRORS-1:0] error_toggle_seen;
  logic [ERRORS-1:0] error_seen;

  logic              in_valid;
  logic [40:0]       in_data;
  logic              in_done;
  logic              in_write;
  logic [4:0]        in_hops;
  logic [1:0]        in_register;
  logic [31:0]       in_value;

  logic              execute;
  logic              control_write;
  logic              config_write;
  logic              status_write;
  logic              config_allowed;
  logic              run;
  logic              run_next;
  logic [3:0]        config_size;
  logic [3:0]        config_size_next;
  logic              config_error;
  logic              config_error_next;
  logic              range_error_flag;
  logic              range_error_next;
  logic              pad_error_flag;
  logic              pad_error_next;
  logic [31:0]       read_value;

  // ====================================================================
  // Core domain
  // ====================================================================

  // Subtree count, Gray coded for the crossing
  assign subtree_count_next = subtree_count + 16'd1;

  always_ff @(posedge clk) begin
    if (clk_ring_rst) begin
      subtree_count <= '0;
      subtree_gray  <= '0;
    end else if (root_taken) begin
      subtree_count <= subtree_count_next;
      subtree_gray  <= subtree_count_next ^ (subtree_count_next >> 1);
    end
  end

  // Busy, held after the last count step
  always_ff @(posedge clk) begin
    if (clk_ring_rst) begin
      busy_hold <= '0;
    end else if (root_taken) begin
      busy_hold <= 5'(BUSY_HOLD);
    end else if (busy_hold != '0) begin
      busy_hold <= busy_hold - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    busy_flag <= core_busy | root_taken | (busy_hold != '0);
  end

  // Error toggles
  // A toggle changes at most once in 16 clk cycles so that every change
  // is sampled by ring_clk. Events in between are merged into one.
  assign error_event = {pad_error, range_error};

  always_ff @(posedge clk) begin
    for (int index = 0; index < ERRORS; index++) begin
      if (clk_ring_rst) begin
        error_pending[index] <= 1'b0;
        error_toggle[index]  <= 1'b0;
        error_holdoff[index] <= '0;
      end else if ((error_pending[index] | error_event[index]) && error_holdoff[index] == '0) begin
        error_pending[index] <= 1'b0;
        error_toggle[index]  <= ~error_toggle[index];
        error_holdoff[index] <= 4'(HOLDOFF);
      end else begin
        if (error_event[index]) begin
          error_pending[index] <= 1'b1;
        end
        if (error_holdoff[index] != '0) begin
          error_holdoff[index] <= error_holdoff[index] - 4'd1;
        end
      end
    end
  end

  // RUN and CONFIG into clk
  // CONFIG is taken only while the synchronized RUN is low. It is
  // stable for a ring_clk cycle before RUN rises and is frozen while
  // RUN is high, so the core never sees a partly changed size.
  mhe_sync u_run_sync (
    .clk      (clk),
    .async_in (run),
    .sync_out (core_run)
  );

  mhe_sync #(.WIDTH(4)) u_size_sync (
    .clk      (clk),
    .async_in (config_size),
    .sync_out (size_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_run) begin
      core_size <= size_sync;
    end
  end

  // ====================================================================
  // Crossings into the ring domain
  // ====================================================================

  mhe_sync #(.WIDTH(16)) u_subtree_sync (
    .clk      (ring_clk),
    .async_in (subtree_gray),
    .sync_out (subtree_gray_ring)
  );

  mhe_sync u_busy_sync (
    .clk      (ring_clk),
    .async_in (busy_flag),
    .sync_out (busy_ring)
  );

  mhe_sync #(.WIDTH(ERRORS)) u_error_sync (
    .clk      (ring_clk),
    .async_in (error_toggle),
    .sync_out (error_toggle_ring)
  );

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      subtree_ring[bit_index] = ^(subtree_gray_ring >> bit_index);
    end
  end

  // Toggle edge detection
  // The last-seen copy has no reset and follows the toggle during a ring
  // reset as well, so the toggle being cleared never reads as an event.
  always_ff @(posedge ring_clk) begin
    error_toggle_seen <= error_toggle_ring;
  end

  assign error_seen = error_toggle_ring ^ error_toggle_seen;

  // ====================================================================
  // Ring word
  // ====================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  assign in_done     = in_data[40];
  assign in_write    = in_data[39];
  assign in_hops     = in_data[38:34];
  assign in_register = in_data[33:32];
  assign in_value    = in_data[31:0];

  // ====================================================================
  // Registers
  // ====================================================================

  assign execute       = in_valid & ~in_done & (in_hops == '0);
  assign control_write = execute & in_write & (in_register == REG_CONTROL);
  assign config_write  = execute & in_write & (in_register == REG_CONFIG);
  assign status_write  = execute & in_write & (in_register == REG_STATUS);

  assign config_allowed = ~run & (in_value[3:0] >= 4'd1) & (in_value[3:0] <= 4'd8);

  assign run_next         = control_write ? in_value[0] : run;
  assign config_size_next = (config_write && config_allowed) ? in_value[3:0] : config_size;

  // Sticky errors, write 1 to clear
  // A new event wins over a clear in the same cycle so it is not lost.
  assign config_error_next = (config_error     & ~(status_write & in_value[16])) | (config_write & ~config_allowed);
  assign range_error_next  = (range_error_flag & ~(status_write & in_value[17])) | error_seen[0];
  assign pad_error_next    = (pad_error_flag   & ~(status_write & in_value[18])) | error_seen[1];

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      run              <= 1'b0;
      config_size      <= SIZE_RESET;
      config_error     <= 1'b0;
      range_error_flag <= 1'b0;
      pad_error_flag   <= 1'b0;
    end else begin
      run              <= run_next;
      config_size      <= config_size_next;
      config_error     <= config_error_next;
      range_error_flag <= range_error_next;
      pad_error_flag   <= pad_error_next;
    end
  end

  // Read value, as after the write
  always_comb begin
    read_value = '0;
    case (in_register)
      REG_CONTROL: read_value[0]     = run_next;
      REG_CONFIG:  read_value[3:0]   = config_size_next;
      REG_STATUS: begin
        read_value[31]   = busy_ring;
        read_value[18]   = pad_error_next;
        read_value[17]   = range_error_next;
        read_value[16]   = config_error_next;
        read_value[15:0] = subtree_ring;
      end
      REG_INFO: begin
        read_value[31:16] = VERSION;
        read_value[3:0]   = 4'(LANES);
      end
    endcase
  end

  // ====================================================================
  // Output register
  // ====================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end

    if (execute) begin
      ring_out_data <= {1'b1, in_write, in_hops, in_register, read_value};
    end else if (in_done) begin
      ring_out_data <= in_data;
    end else begin
      ring_out_data <= {1'b0, in_write, in_hops - 5'd1, in_register, in_value};
    end
  end

endmodule
