// APB holding register loads

package apb_holding_loads_pkg;

  longint starts       = 0;
  longint reset_starts = 0;
  longint misses       = 0;

endpackage

module apb_holding_loads (
  input logic        apb_clk,
  input logic        apb_reset,
  input logic        start_transfer,
  input logic [11:0] apb_paddr,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [9:0]  hold_address,
  input logic        hold_write,
  input logic [31:0] hold_wdata
);

  import apb_holding_loads_pkg::*;

  bit          loading;
  bit          in_reset;
  logic [9:0]  address;
  logic        write;
  logic [31:0] wdata;

  // Sample the bus at each edge that starts a transfer
  always @(posedge apb_clk) begin
    loading  = start_transfer === 1'b1;
    in_reset = apb_reset === 1'b1;
    address  = apb_paddr[11:2];
    write    = apb_pwrite;
    wdata    = apb_pwdata;
  end

  // Compare the holding registers once the edge has passed
  always @(negedge apb_clk) begin
    if (loading) begin
      starts++;
      if (in_reset) reset_starts++;
      if (hold_address !== address || hold_write !== write || hold_wdata !== wdata) begin
        misses++;
        trigger_engine_inside_tb.bench.fail($sformatf(
          "APB holding registers kept address %h write %b data %h at a transfer start with address %h write %b data %h%s",
          {hold_address, 2'b00}, hold_write, hold_wdata, {address, 2'b00}, write, wdata,
          in_reset ? " as the APB reset asserted" : ""));
      end
      loading = 1'b0;
    end
  end

  final begin
    $display("INFO APB holding loads: %0d transfer starts, %0d with the APB reset asserted, %0d missed", starts,
             reset_starts, misses);
  end

endmodule

bind apb_bridge apb_holding_loads u_holding_loads (
  .apb_clk        (apb_clk),
  .apb_reset      (apb_reset),
  .start_transfer (start_transfer),
  .apb_paddr      (apb_paddr),
  .apb_pwrite     (apb_pwrite),
  .apb_pwdata     (apb_pwdata),
  .hold_address   (hold_address),
  .hold_write     (hold_write),
  .hold_wdata     (hold_wdata)
);
