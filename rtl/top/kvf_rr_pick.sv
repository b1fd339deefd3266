// Round-robin pick: the lowest request above the last grant, else the lowest request
module kvf_rr_pick #(
  parameter int N = 8
) (
  input  logic [N-1:0] request,
  input  logic [N-1:0] above_last,
  output logic [N-1:0] grant
);

  logic [N-1:0] upper;
  logic [N-1:0] upper_first;
  logic [N-1:0] any_first;

  assign upper = request & above_last;

  always_comb begin
    logic upper_seen;
    logic any_seen;
    upper_seen = 1'b0;
    any_seen   = 1'b0;
    for (int i = 0; i < N; i++) begin
      upper_first[i] = upper[i] & ~upper_seen;
      any_first[i]   = request[i] & ~any_seen;
      upper_seen     = upper_seen | upper[i];
      any_seen       = any_seen | request[i];
    end
  end

  assign grant = (|upper) ? upper_first : any_first;

endmodule
