// Eight SRAM banks with one write port and one read port.
module ssba_store (
  input  logic        clk,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [2:0]  write_bank,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // READ PORT AT A0
  input  logic        read_enable,
  input  logic [1:0]  read_slot,
  input  logic        read_odd,     // odd bank of the slot
  input  logic [6:0]  read_address,

  // READ DATA, REGISTERED IN THE LANES AT A2
  output logic [63:0] read_data
);

  // BANKS
  logic [7:0][63:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [6:0] bank_address;

    // A write and a read never meet on one bank, because a slot is either
    // filled or measured. The write takes the bank if they ever do.
    assign bank_write = write_enable && write_bank == 3'(bank);
    assign bank_read = read_enable && {read_slot, read_odd} == 3'(bank);
    assign bank_address = bank_write ? write_address : read_address;

    ssba_sram u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    ({1'b0, bank_address}),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // BANK MUX
  // The read registers sit in the lanes, next to the multipliers that they
  // feed, because the path from here to a lane's first multiplier did not fit
  // one cycle after placement.
  logic [2:0] read_pending_bank;

  always_ff @(posedge clk) begin
    read_pending_bank <= {read_slot, read_odd};
  end

  assign read_data = bank_data[read_pending_bank];

endmodule
