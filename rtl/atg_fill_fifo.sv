// Small in-order queue whose head entry is a register, used on the fill ports.
module atg_fill_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full_next
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];
  logic [DEPTH-1:0] shifted_valid;
  logic [WIDTH-1:0] shifted_data [DEPTH];
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] valid_next;

  // SHIFT ON POP
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    if (entry == DEPTH - 1) begin : g_last
      assign shifted_valid[entry] = ~pop & valid[entry];
      assign shifted_data[entry] = data[entry];
    end else begin : g_inner
      assign shifted_valid[entry] = pop ? valid[entry + 1] : valid[entry];
      assign shifted_data[entry] = pop ? data[entry + 1] : data[entry];
    end

    // push lands in the first free entry after the shift
    if (entry == 0) begin : g_first
      assign load[entry] = push & ~shifted_valid[entry];
    end else begin : g_other
      assign load[entry] = push & ~shifted_valid[entry] & shifted_valid[entry - 1];
    end

    assign valid_next[entry] = shifted_valid[entry] | load[entry];

    always_ff @(posedge clk) begin
      data[entry] <= load[entry] ? push_data : shifted_data[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  assign head_valid = valid[0];
  assign head_data = data[0];
  assign full_next = valid_next[DEPTH - 1];

endmodule
