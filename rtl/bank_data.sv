// Context data path: write and fill buffers, four data SRAMs and the staggered slot.
module bank_data (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_mode,

  // WRITE BUFFER
  input  logic               write_load,
  input  logic [1:0]         write_beat,
  input  logic [127:0]       write_data,

  // FILL BUFFER
  input  logic               miss_fill_valid,
  input  logic               miss_fill_entry,
  input  logic [127:0]       miss_fill_data,
  input  logic               miss_fill_error,
  output logic               fill_ready,
  output logic               fill_entry,
  output logic               fill_error,
  input  logic               fill_take,
  output logic               miss_fill_done,

  // SLOT START
  input  logic               slot_read,
  input  logic               slot_write,
  input  logic               slot_fill,          // write from the fill buffer
  input  logic [7:0]         slot_address,       // {set, way}

  // READ BEATS
  output logic [3:0]         capture,            // SRAM b holds a read beat this cycle
  output logic [511:0]       read_data           // beat b from SRAM b
);

  logic [3:0]           enable;               // access of SRAM b in this cycle
  logic [3:0]           write;
  logic [3:0]           from_fill;
  logic [7:0]           address [4];
  logic [127:0]         write_buffer [4];
  logic [127:0]         fill_buffer [4];
  logic [1:0]           fill_count;
  logic                 read_last;            // SRAM 3 was read for a response

  // WRITE BUFFER
  for (genvar b = 0; b < 4; b++) begin : g_write_beat
    bank_gated_register #(.WIDTH(128)) u_beat (
      .clk       (clk),
      .scan_mode (scan_mode),
      .load      (write_load && write_beat == 2'(b)),
      .d         (write_data),
      .q         (write_buffer[b])
    );
  end

  // FILL BUFFER
  for (genvar b = 0; b < 4; b++) begin : g_fill_beat
    bank_gated_register #(.WIDTH(128)) u_beat (
      .clk       (clk),
      .scan_mode (scan_mode),
      .load      (miss_fill_valid && fill_count == 2'(b)),
      .d         (miss_fill_data),
      .q         (fill_buffer[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= '0;
      fill_ready <= 1'b0;
    end else begin
      fill_count <= fill_count + 2'(miss_fill_valid);
      fill_ready <= (miss_fill_valid && fill_count == 2'd3) || (fill_ready && !fill_take);
    end
  end

  always_ff @(posedge clk) begin
    if (miss_fill_valid) begin
      fill_entry <= miss_fill_entry;
      fill_error <= miss_fill_error || (fill_error && fill_count != 2'd0);
    end
  end

  // SLOT
  // A slot reaches SRAM b in the b-th cycle after it starts, so two slots never meet in one SRAM.
  assign enable[0] = slot_read || slot_write;
  assign write[0] = slot_write;
  assign from_fill[0] = slot_fill;
  assign address[0] = slot_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable[3:1] <= '0;
      read_last <= 1'b0;
    end else begin
      enable[3:1] <= enable[2:0];
      read_last <= enable[3] && !write[3];
    end
  end

  always_ff @(posedge clk) begin
    write[3:1] <= write[2:0];
    from_fill[3:1] <= from_fill[2:0];
    address[1] <= address[0];
    address[2] <= address[1];
    address[3] <= address[2];
  end

  for (genvar b = 0; b < 4; b++) begin : g_ram
    data_ram u_data_ram (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (from_fill[b] ? fill_buffer[b] : write_buffer[b]),
      .read_data  (read_data[128*b +: 128])
    );
  end

  // The beat of SRAM b is valid only in the cycle after its read.
  assign capture = {read_last, enable[3:1] & ~write[3:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_fill_done <= 1'b0;
    end else begin
      miss_fill_done <= enable[3] && from_fill[3];
    end
  end

  // ASSERTIONS
  // The checks start once reset has been high at two clock edges in a row. At the top, reset reaches the
  // partition through registers that start from any value, so a lone high cycle at start-up is no reset.
  // These registers serve the checks alone, and synthesis reads neither.
`ifndef SYNTHESIS
  bit reset_held = 1'b0;
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    reset_held <= reset;
    if (reset && reset_held) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset || !checks_on) !(slot_read && slot_write));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(miss_fill_valid && fill_ready));
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(slot_fill && !slot_write));
`endif

endmodule
