// Simulation model of the kit's 256 x 128 SRAM: plain overwrite, planted faults, access counts

// Macro 4k + m is SRAM m of slice k, as BIST_RESULT numbers them. A model
// finds its own number from its instance path, so the same file serves the
// RTL and the netlists.
package ibc_sram_sim;

  localparam int MACROS = 16;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK_0,
    FAULT_STUCK_1,
    FAULT_COUPLING
  } fault_kind_t;

  // A stuck bit reads as its value at fault_address, or at every address
  // when that is -1. A coupling fault inverts the same bit of the next word
  // whenever a write takes the bit at fault_address from 0 to 1.
  fault_kind_t fault_kind[MACROS];
  int fault_bit[MACROS];
  int fault_address[MACROS];

  // accesses (ce high at a clock edge) and writes of each macro
  int accesses[MACROS];
  int writes[MACROS];
  int last_write_address[MACROS];

  function automatic void clear_faults();
    for (int macro = 0; macro < MACROS; macro++) begin
      fault_kind[macro] = FAULT_NONE;
      fault_bit[macro] = 0;
      fault_address[macro] = -1;
    end
  endfunction

  function automatic void clear_counts();
    for (int macro = 0; macro < MACROS; macro++) begin
      accesses[macro] = 0;
      writes[macro] = 0;
      last_write_address[macro] = -1;
    end
  endfunction

  function automatic void plant(int macro, fault_kind_t kind, int bit_index, int address);
    fault_kind[macro] = kind;
    fault_bit[macro] = bit_index;
    fault_address[macro] = address;
  endfunction

  function automatic bit text_at(string path, int position, string text);
    for (int k = 0; k < text.len(); k++)
      if (position + k >= path.len() || path[position + k] != text[k])
        return 0;
    return 1;
  endfunction

  // slice k from u_slice_nw, _ne, _sw, _se and m from u_sram<m>, else -1
  function automatic int macro_of_path(string path);
    int slice;
    int sram;
    slice = -1;
    sram = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (text_at(path, i, "u_slice_nw"))
        slice = 0;
      if (text_at(path, i, "u_slice_ne"))
        slice = 1;
      if (text_at(path, i, "u_slice_sw"))
        slice = 2;
      if (text_at(path, i, "u_slice_se"))
        slice = 3;
      if (text_at(path, i, "u_sram") && i + 6 < path.len() && path[i + 6] >= "0" && path[i + 6] <= "3")
        sram = path[i + 6] - "0";
    end
    if (slice < 0 || sram < 0)
      return -1;
    return 4 * slice + sram;
  endfunction

endpackage

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  import ibc_sram_sim::*;

  reg [127:0] mem [0:255];
  reg [127:0] word_read;
  integer word;
  integer macro = -1;
  integer fault_bit_now;
  reg [7:0] victim;

  initial
    macro = macro_of_path($sformatf("%m"));

  // An unknown enable, or an access with an unknown address or write enable,
  // wipes the whole array to X, so that four-state runs see the damage.
  always @(posedge clk) begin
    if (^ce_in === 1'bx || (ce_in && (^addr_in === 1'bx || ^we_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= 128'bx;
      rd_out <= 128'bx;
    end else if (ce_in) begin
      word_read = mem[addr_in];
      if (macro >= 0) begin
        accesses[macro] = accesses[macro] + 1;
        fault_bit_now = fault_bit[macro];
        if (we_in) begin
          writes[macro] = writes[macro] + 1;
          last_write_address[macro] = addr_in;
        end

        // coupling: aggressor rises, victim in the next word inverts
        if (we_in && fault_kind[macro] == FAULT_COUPLING && addr_in == fault_address[macro][7:0]
            && word_read[fault_bit_now] == 1'b0 && wd_in[fault_bit_now] == 1'b1) begin
          victim = addr_in + 8'd1;
          mem[victim][fault_bit_now] <= ~mem[victim][fault_bit_now];
        end

        // stuck bit, as read
        if ((fault_kind[macro] == FAULT_STUCK_0 || fault_kind[macro] == FAULT_STUCK_1)
            && (fault_address[macro] < 0 || addr_in == fault_address[macro][7:0]))
          word_read[fault_bit_now] = fault_kind[macro] == FAULT_STUCK_1;
      end
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= word_read;
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
