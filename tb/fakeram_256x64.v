// -----------------------------------------------------------------------------
// fakeram_256x64.v : block map SRAM simulation model
// -----------------------------------------------------------------------------

// Stuck-at-1 cell for the memory BIST run, in every instance while armed,
// and cells planted in single instances, indexed 2 x partition + SRAM
package fakeram_256x64_fault;
  bit         armed     = 1'b0;
  logic [7:0] address   = 8'h00;
  int         bit_index = 0;

  logic [15:0] planted = 16'h0000;
  logic [7:0]  planted_address [16];
  int          planted_bit     [16];
endpackage

// Write log for the memory BIST runs, one entry per SRAM write while on
package fakeram_256x64_trace;
  bit          trace_on = 1'b0;
  int          write_instance [$];
  realtime     write_time     [$];
  logic [7:0]  write_address  [$];
  logic [63:0] write_data     [$];

  function automatic void trace_write(input int instance_number, input realtime at,
                                      input logic [7:0] address, input logic [63:0] data);
    write_instance.push_back(instance_number);
    write_time.push_back(at);
    write_address.push_back(address);
    write_data.push_back(data);
  endfunction

  function automatic void trace_clear();
    write_instance.delete();
    write_time.delete();
    write_address.delete();
    write_data.delete();
  endfunction
endpackage

// A write replaces the word (the platform model ORs it in), and a cycle
// without enable leaves the read port unknown, as the macro does
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  // Imported by name, since Icarus takes no package scope in a statement
  import fakeram_256x64_trace::trace_on;
  import fakeram_256x64_trace::trace_write;

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // Own number from the instance path, which holds u_part<p> and sram<s> in
  // the RTL and in both levels' netlists, and -1 where it holds neither
  integer instance_number;

  initial begin : find_instance
    reg [8*256-1:0] path;
    integer         partition;
    integer         sram;
    partition = -1;
    sram      = -1;
    $sformat(path, "%m");
    for (int i = 1; i < 250; i++) begin
      if (path[8*i +: 48] == "u_part" && path[8*i-8 +: 8] >= "0" && path[8*i-8 +: 8] <= "7")
        partition = path[8*i-8 +: 8] - "0";
      if (path[8*i +: 32] == "sram" && path[8*i-8 +: 8] >= "0" && path[8*i-8 +: 8] <= "1")
        sram = path[8*i-8 +: 8] - "0";
    end
    instance_number = partition >= 0 && sram >= 0 ? 2 * partition + sram : -1;
  end

  always @(posedge clk)
    if (trace_on && ce_in === 1'b1 && we_in === 1'b1 && instance_number >= 0)
      trace_write(instance_number, $realtime, addr_in, wd_in);

  // Forced between edges, so a read at the next edge already sees it
  always @(negedge clk) begin
    if (fakeram_256x64_fault::armed)
      mem[fakeram_256x64_fault::address][fakeram_256x64_fault::bit_index] <= 1'b1;
    if (instance_number >= 0 && fakeram_256x64_fault::planted[instance_number])
      mem[fakeram_256x64_fault::planted_address[instance_number]][fakeram_256x64_fault::planted_bit[instance_number]] <= 1'b1;
  end

endmodule
