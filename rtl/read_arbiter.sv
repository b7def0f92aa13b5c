// Grants one SRAM to an access or to one of the sub-channels stored in it.
// An access wins outright, since it is accepted only while the pin is idle and
// no sub-channel reads. Otherwise the requesting sub-channel with the earliest
// running time is read, ties going to the lower index, by comparisons that
// are registered a cycle ahead to keep the subtractions off the grant path.

module read_arbiter #(
  parameter int SUBCH = 2,
  parameter int INDEX_W = 9,
  parameter int SELECT_W = 1
) (
  // A lone member needs no comparison, so these go unused with three sub-channels
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          access,
  input  logic                          access_write,
  input  logic [9:0]                    access_addr,
  input  logic [31:0]                   access_wdata,

  input  logic [SUBCH-1:0]              request,
  input  logic [SUBCH-1:0][INDEX_W-1:0] index,
  input  logic [SUBCH-1:0]              marker,
  input  logic [SUBCH-1:0][39:0]        running_time,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SUBCH-1:0]              grant,

  output logic                          write,
  output logic                          read,
  output logic [9:0]                    addr,
  output logic [31:0]                   wdata,
  output logic [SELECT_W+1:0]           tag
);

  localparam int REGION_W = 10 - INDEX_W;

  // lose_to[i][j]: sub-channel i gives way to sub-channel j
  logic [SUBCH-1:0][SUBCH-1:0] lose_to;

  for (genvar i = 0; i < SUBCH; i++) begin : g_first
    assign lose_to[i][i] = 1'b0;

    for (genvar j = i + 1; j < SUBCH; j++) begin : g_second
      logic i_first;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          i_first <= 1'b1;
        end else begin
          i_first <= $signed(running_time[j] - running_time[i]) >= 0;
        end
      end

      assign lose_to[i][j] = ~i_first;
      assign lose_to[j][i] = i_first;
    end
  end

  always_comb begin
    for (int i = 0; i < SUBCH; i++) begin
      grant[i] = request[i] & ~access & ~|(lose_to[i] & request);
    end
  end

  // Macro request
  logic [9:0]          read_addr;
  logic [SELECT_W-1:0] select;
  logic                read_marker;

  always_comb begin
    read_addr = '0;
    select = '0;
    read_marker = 1'b0;
    for (int i = 0; i < SUBCH; i++) begin
      if (grant[i]) begin
        read_addr = read_addr | {REGION_W'(i), index[i]};
        select = select | SELECT_W'(i);
        read_marker = read_marker | marker[i];
      end
    end
  end

  assign write = access & access_write;
  assign read = access ? ~access_write : |grant;
  assign addr = access ? access_addr : read_addr;
  assign wdata = access_wdata;
  assign tag = {access, select, read_marker};

endmodule
