module me_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       power_request,
  input  logic       vdd_me_good,
  input  logic       core_busy,
  input  logic       streams_passed,

  output logic [1:0] state,
  output logic       good,
  output logic       power_fault,
  output logic       reached,

  output logic       vdd_me_req,
  output logic       clock_enable,
  output logic       core_rst_n,
  output logic       clamp_pass,
  output logic       core_running,
  output logic       core_frames_next
);

  localparam logic [1:0] OFF   = 2'd0;
  localparam logic [1:0] WAKE  = 2'd1;
  localparam logic [1:0] ON    = 2'd2;
  localparam logic [1:0] SLEEP = 2'd3;

  logic       request;
  logic       release_reset;
  logic       pass;
  logic       seen_low;
  logic       stopping;
  logic [3:0] count;
  logic       fault;
  logic       to_off;
  logic       running_before;

  // resets to high, so that only a low level sampled after the reset counts as seen
  me_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vdd_me_good),
    .q     (good)
  );

  // a supply that falls once it was seen up ends the session at once
  assign fault  = ~good & ((state == WAKE & clock_enable) | state == ON | state == SLEEP);
  assign to_off = fault | (state == SLEEP & stopping);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= OFF;
      request       <= 1'b0;
      clock_enable  <= 1'b0;
      release_reset <= 1'b0;
      pass          <= 1'b0;
      seen_low      <= 1'b0;
      stopping      <= 1'b0;
      count         <= '0;
      power_fault   <= 1'b0;
      reached       <= 1'b0;
    end else begin
      reached <= 1'b0;

      if (to_off) begin
        state         <= OFF;
        request       <= 1'b0;
        clock_enable  <= 1'b0;
        release_reset <= 1'b0;
        pass          <= 1'b0;
        seen_low      <= 1'b0;
        stopping      <= 1'b0;
        reached       <= 1'b1;
        if (fault) begin
          power_fault <= 1'b1;
        end
      end else begin
        case (state)
          OFF: begin
            if (!good) begin
              seen_low <= 1'b1;
            end
            // the fault stays visible through a retry until software withdraws the request
            if (!power_request) begin
              power_fault <= 1'b0;
            end
            if (power_request && seen_low) begin
              state   <= WAKE;
              request <= 1'b1;
            end
          end

          WAKE: begin
            if (!clock_enable) begin
              if (good) begin
                clock_enable <= 1'b1;
                count        <= '0;
              end
            end else begin
              count <= count + 4'd1;
              if (count == 4'd15) begin
                state         <= ON;
                release_reset <= 1'b1;
                pass          <= 1'b1;
                reached       <= 1'b1;
              end
            end
          end

          ON: begin
            if (!power_request) begin
              state <= SLEEP;
            end
          end

          SLEEP: begin
            // the clamps close with the clock stop, the reset follows a cycle later
            if (streams_passed && !core_busy) begin
              clock_enable <= 1'b0;
              pass         <= 1'b0;
              stopping     <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_before <= 1'b0;
    end else begin
      running_before <= pass;
    end
  end

  // test mode holds the supply up through shifting and opens the partition
  assign vdd_me_req   = request | test_mode;
  assign clamp_pass   = pass | test_mode;
  assign core_rst_n   = test_mode ? rst_n : release_reset;
  assign core_running = pass;

  // frames that start in the next cycle go to the core, which is then still running. a
  // start seen in the next cycle was granted in the cycle before this one, so the core
  // gets it only if it was running then and its ready took part in the grant.
  assign core_frames_next = state == ON & ~to_off & running_before;

endmodule
