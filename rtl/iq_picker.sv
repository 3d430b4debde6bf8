module iq_picker #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0]              request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              grant
);

  // an entry wins when no older entry requests
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [ENTRIES-1:0] older_request;

    always_comb begin
      for (int k = 0; k < ENTRIES; k++) begin
        older_request[k] = request[k] & older[k][e];
      end
    end

    assign grant[e] = request[e] & ~|older_request;
  end

endmodule
