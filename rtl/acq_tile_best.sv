// Registered compare tree
module acq_tile_best
  import acq_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int INDEX_BITS = 6
) (
  input  logic                                  clk,
  input  logic                                  gated_clk,
  input  logic                                  rst_n,

  // Entries, the lowest first
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [ENTRIES-1:0][METRIC_BITS-1:0]   entry_metric,
  input  logic [ENTRIES-1:0][INDEX_BITS-1:0]    entry_index,

  // Best entry
  output logic                                  best_valid,
  output logic [METRIC_BITS-1:0]                best_metric,
  output logic [INDEX_BITS-1:0]                 best_index
);

  // Node k has children 2k and 2k+1, and children from ENTRIES on are the entries
  logic                   node_valid  [1:ENTRIES-1];
  logic [METRIC_BITS-1:0] node_metric [1:ENTRIES-1];
  logic [INDEX_BITS-1:0]  node_index  [1:ENTRIES-1];

  for (genvar node = 1; node < ENTRIES; node++) begin : g_node
    logic                   lower_valid;
    logic                   upper_valid;
    logic [METRIC_BITS-1:0] lower_metric;
    logic [METRIC_BITS-1:0] upper_metric;
    logic [INDEX_BITS-1:0]  lower_index;
    logic [INDEX_BITS-1:0]  upper_index;
    logic                   upper_wins;

    if (2*node >= ENTRIES) begin : g_entries
      assign lower_valid = entry_valid[2*node-ENTRIES];
      assign upper_valid = entry_valid[2*node+1-ENTRIES];
      assign lower_metric = entry_metric[2*node-ENTRIES];
      assign upper_metric = entry_metric[2*node+1-ENTRIES];
      assign lower_index = entry_index[2*node-ENTRIES];
      assign upper_index = entry_index[2*node+1-ENTRIES];
    end else begin : g_nodes
      assign lower_valid = node_valid[2*node];
      assign upper_valid = node_valid[2*node+1];
      assign lower_metric = node_metric[2*node];
      assign upper_metric = node_metric[2*node+1];
      assign lower_index = node_index[2*node];
      assign upper_index = node_index[2*node+1];
    end

    // Keep the larger of the pair, and the lower one on a tie
    assign upper_wins = upper_valid && (!lower_valid || (upper_metric > lower_metric));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_valid[node] <= 1'b0;
      end else begin
        node_valid[node] <= lower_valid || upper_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (upper_wins) begin
        node_metric[node] <= upper_metric;
        node_index[node] <= upper_index;
      end else begin
        node_metric[node] <= lower_metric;
        node_index[node] <= lower_index;
      end
    end
  end

  assign best_valid = node_valid[1];
  assign best_metric = node_metric[1];
  assign best_index = node_index[1];

endmodule
