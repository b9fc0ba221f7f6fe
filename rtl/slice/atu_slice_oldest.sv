// Oldest requester by age matrix: older[i][j] is set when entry j is older than entry i
module atu_slice_oldest #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0]              request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              grant
);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = request[i] & ~|(request & older[i]);
    end
  end

endmodule
