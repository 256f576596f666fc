module mmse_bist (
  input  logic          clk,
  input  logic          clear,
  input  logic          bist_request,
  input  logic          det_idle,
  output logic          stream_stop,
  output logic          bist_clear,
  output logic          bist_active,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [7:0]    bist_addr,
  output logic          bist_data,
  input  logic [255:0]  sample_rdata,
  input  logic [383:0]  factor_rdata,
  input  logic [1023:0] combining_rdata,
  output logic [3:0]    bist_status
);

  localparam logic [2:0] WAIT_LOW = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] STOP = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] HOLD = 3'd5;

  localparam int CHUNKS = 26;
  localparam int SHORT_CHUNK = 10;

  logic                request;
  logic [2:0]          state;
  logic                taken;
  logic [2:0]          element;
  logic [7:0]          address;
  logic                phase;
  logic [1:0]          drain_count;
  logic                two_ops;
  logic                descending;
  logic                next_descending;
  logic                op_write;
  logic                op_last;
  logic                last_address;
  logic                read_check;
  logic                read_expected;
  logic                read_short;
  logic [1663:0]       read_word;
  logic [CHUNKS-1:0]   mismatch;
  logic                fail;
  logic                running;
  logic                done;
  logic                passed;
  logic                aborted;

  // the request flops take no reset, so that a core reset never turns a standing request into a new one
  mmse_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (bist_request),
    .sync_out (request)
  );

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign op_write = (element == 3'd0) || phase;
  assign op_last = !two_ops || phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // sequence
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= WAIT_LOW;
      taken <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= '0;
      running <= 1'b0;
      done <= 1'b0;
      passed <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        // after a clear: a standing request reports aborted, then done a cycle later, until the request falls
        WAIT_LOW: begin
          aborted <= request;
          done <= request && aborted;
          if (!request) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request) begin
            state <= STOP;
            running <= 1'b1;
          end
        end

        STOP: begin
          if (!request) begin
            state <= IDLE;
            running <= 1'b0;
          end else if (det_idle) begin
            state <= MARCH;
            taken <= 1'b1;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end

        MARCH: begin
          if (!request) begin
            state <= IDLE;
            taken <= 1'b0;
            running <= 1'b0;
          end else if (!op_last) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        // the last read reaches fail three cycles after it leaves, and passed is set a cycle ahead of done
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (!request) begin
            state <= IDLE;
            taken <= 1'b0;
            running <= 1'b0;
          end else if (drain_count == 2'd3) begin
            state <= HOLD;
            passed <= !fail;
          end
        end

        HOLD: begin
          running <= 1'b0;
          done <= 1'b1;
          if (!request) begin
            state <= IDLE;
            taken <= 1'b0;
            done <= 1'b0;
            passed <= 1'b0;
          end
        end
      endcase
    end
  end

  // memory port
  always_ff @(posedge clk) begin
    if (clear) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_ce <= (state == MARCH) && request;
      bist_we <= (state == MARCH) && op_write;
      bist_addr <= address;
      bist_data <= op_write ? element[0] : !element[0];
    end
  end

  // read compare, registered in 64-bit chunks since the word arrives a cycle after the read
  assign read_word = {combining_rdata, factor_rdata, sample_rdata};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_check <= 1'b0;
      read_expected <= 1'b0;
      read_short <= 1'b0;
      mismatch <= '0;
      fail <= 1'b0;
    end else begin
      read_check <= bist_ce && !bist_we;
      read_expected <= bist_data;
      read_short <= (bist_addr[7:6] == 2'b00);
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        mismatch[chunk] <= read_check && (chunk < SHORT_CHUNK || read_short) && (read_expected ? !(&read_word[64*chunk +: 64]) : |read_word[64*chunk +: 64]);
      end
      if (state == STOP) begin
        fail <= 1'b0;
      end else if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

  assign stream_stop = (state != IDLE);
  assign bist_clear = taken;
  assign bist_active = taken;
  assign bist_status = {aborted, passed, done, running};

endmodule
