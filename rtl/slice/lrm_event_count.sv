// Number of events in a vector, over two register stages: groups of four,
// then their sum. With EXCEPT_ONE set, one event is left out whenever there is
// any (the drops beside one winner).

module lrm_event_count #(
  parameter int WIDTH = 16,
  parameter bit EXCEPT_ONE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  output logic [4:0]       count
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [4*GROUPS-1:0]     padded;
  logic [GROUPS-1:0][2:0]  group_count;
  logic                    any_event;
  logic [4:0]              total;

  assign padded = (4*GROUPS)'(events);

  // Groups of four
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      any_event <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= {2'd0, padded[4*group]}
                            + {2'd0, padded[4*group+1]}
                            + {2'd0, padded[4*group+2]}
                            + {2'd0, padded[4*group+3]};
      end
      any_event <= events != '0;
    end
  end

  // Sum of the groups
  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + {2'd0, group_count[group]};
    end
    if (EXCEPT_ONE) begin
      total = total - {4'd0, any_event};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= total;
    end
  end

endmodule
