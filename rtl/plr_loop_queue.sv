// Channels ready for the loop processor, in the order their epochs completed.
// A channel start clears the channel's queued bit instead of removing the
// entry, and the head is then popped without a job (head_live low).
module plr_loop_queue
  import plr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_clear,
  input  logic                test_enable,
  input  logic                push,
  input  logic [3:0]          push_ch,
  input  logic                push_buf,
  input  logic                pop,
  input  logic [CHANNELS-1:0] cancel,
  output logic                head_valid,
  output logic                head_live,
  output logic [3:0]          head_ch,
  output logic                head_buf
);

  // A channel is queued at most once, so the queue never holds more than CHANNELS entries.
  logic [CHANNELS-1:0][3:0] entries;
  logic [4:0]               write_ptr;
  logic [4:0]               read_ptr;
  logic [CHANNELS-1:0]      queued;
  logic [CHANNELS-1:0]      buffer;

  assign head_valid = (write_ptr != read_ptr);
  assign head_ch = entries[read_ptr[3:0]];
  assign head_live = head_valid && queued[head_ch];
  assign head_buf = buffer[head_ch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queued <= '0;
      buffer <= '0;
    end else if (core_clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queued <= '0;
      buffer <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
        buffer[push_ch] <= push_buf;
      end
      if (pop && head_valid) begin
        read_ptr <= read_ptr + 5'd1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (cancel[c]) begin
          queued[c] <= 1'b0;
        end else if (push && push_ch == 4'(c)) begin
          queued[c] <= 1'b1;
        end else if (pop && head_valid && head_ch == 4'(c)) begin
          queued[c] <= 1'b0;
        end
      end
    end
  end

  // Entry storage
  logic entries_gclk;

  plr_clock_gate u_gate_entries (
    .clk(clk),
    .enable(push),
    .test_enable(test_enable),
    .gclk(entries_gclk)
  );

  always_ff @(posedge entries_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries[write_ptr[3:0]] <= push_ch;
    end
  end

endmodule
