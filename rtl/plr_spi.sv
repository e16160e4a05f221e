// SPI slave, mode 0. A frame is a command byte and then 32-bit words.
// Register accesses reach the core as a held request with a toggle, and read
// data comes back as a held word with an acknowledge toggle eight edges later.
// MEAS_DATA reads are served here from the measurement FIFO read port.
module plr_spi
  import plr_pkg::*;
(
  input  logic        spi_sck_g,
  input  logic        spi_rst_n,
  input  logic        spi_frame_rst_n,
  input  logic        test_mode,
  input  logic        spi_mosi,
  output logic        spi_miso,
  // Register request, held until the next one
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_next,
  output logic        req_step,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rdata,
  // Measurement FIFO read port
  output logic        fifo_fetch,
  output logic        fifo_skip,
  output logic        fifo_advance,
  input  logic [31:0] fifo_data,
  input  logic        fifo_valid
);

  // Frame state
  logic [4:0]  count;
  logic        command_done;
  logic        read;
  logic        meas_read;
  logic [6:0]  addr;
  logic [31:0] shift;
  logic        miso;
  logic        word_valid;
  logic        hop_word;

  logic [6:0]  command_addr;
  logic        command_edge;
  logic        word_edge;
  logic        fetch_edge;
  logic        load_edge;
  logic        ack_spi;
  logic [31:0] load_word;
  logic [6:0]  addr_after;
  logic        read_first;
  logic        read_next;
  logic        write_word;
  logic        hop_step;
  logic        request;

  // Edge e of a frame sees count == (e - 1) mod 32
  assign command_addr = {shift[5:0], spi_mosi};
  assign command_edge = ~command_done & (count == 5'd7);
  assign word_edge = command_done & (count == 5'd7);
  assign fetch_edge = command_done & read & meas_read & (count == 5'd14);
  assign load_edge = command_done & read & (count == 5'd15);

  plr_sync #(.WIDTH(1)) u_ack_sync (
    .clk(spi_sck_g),
    .rst_n(spi_rst_n),
    .d(ack_toggle),
    .q(ack_spi)
  );

  // Words at HOP_DATA and MEAS_DATA keep their address
  always_comb begin
    if (addr == ADDR_HOP_DATA || addr == ADDR_MEAS_DATA) begin
      addr_after = addr;
    end else begin
      addr_after = addr + 7'd1;
    end
  end

  always_comb begin
    if (meas_read) begin
      load_word = fifo_valid ? fifo_data : 32'd0;
    end else if (ack_spi == req_toggle) begin
      load_word = rdata;
    end else begin
      load_word = 32'd0;
    end
  end

  always_ff @(posedge spi_sck_g or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      count <= 5'd0;
      command_done <= 1'b0;
      read <= 1'b0;
      meas_read <= 1'b0;
      addr <= 7'd0;
      shift <= 32'd0;
      miso <= 1'b0;
      word_valid <= 1'b0;
      hop_word <= 1'b0;
    end else begin
      count <= count + 5'd1;

      if (command_edge) begin
        command_done <= 1'b1;
        read <= shift[6];
        meas_read <= shift[6] & (command_addr == ADDR_MEAS_DATA);
        if (shift[6] && command_addr != ADDR_MEAS_DATA && command_addr != ADDR_HOP_DATA) begin
          addr <= command_addr + 7'd1;
        end else begin
          addr <= command_addr;
        end
      end else if (word_edge) begin
        addr <= addr_after;
      end

      if (command_edge && shift[6]) begin
        shift <= 32'd0;
      end else if (load_edge) begin
        shift <= {load_word[30:0], 1'b0};
      end else if (read) begin
        shift <= {shift[30:0], 1'b0};
      end else begin
        shift <= {shift[30:0], spi_mosi};
      end

      if (load_edge) begin
        miso <= load_word[31];
      end else if (read) begin
        miso <= shift[31];
      end

      if (load_edge) begin
        word_valid <= meas_read & fifo_valid;
        hop_word <= ~meas_read & (req_addr == ADDR_HOP_DATA);
      end
    end
  end

  // Register requests. A read word is requested eight edges before it is
  // loaded, while the word before it is still going out. HOP_DATA reads
  // therefore look one word ahead (req_next) and advance HOP_ADDR by a step
  // request only once a word has gone out in full.
  assign read_first = command_edge & shift[6] & (command_addr != ADDR_MEAS_DATA);
  assign read_next = word_edge & read & ~meas_read;
  assign write_word = word_edge & ~read;
  assign hop_step = load_edge & hop_word;
  assign request = read_first | read_next | write_word | hop_step;

  always_ff @(posedge spi_sck_g or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_next <= 1'b0;
      req_step <= 1'b0;
      req_addr <= 7'd0;
      req_wdata <= 32'd0;
    end else if (request) begin
      req_toggle <= ~req_toggle;
      req_write <= write_word;
      req_next <= read_next & (req_addr == ADDR_HOP_DATA);
      req_step <= hop_step;
      if (read_first) begin
        req_addr <= command_addr;
      end else if (!hop_step) begin
        req_addr <= addr;
      end
      if (write_word) begin
        req_wdata <= {shift[30:0], spi_mosi};
      end
    end
  end

  // FIFO read port
  assign fifo_fetch = fetch_edge;
  assign fifo_skip = word_valid;
  assign fifo_advance = load_edge & word_valid;

  // Launched on the rising edge, a full-cycle path to the host
  assign spi_miso = miso & ~test_mode;

endmodule
