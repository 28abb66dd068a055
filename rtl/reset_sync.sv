// Reset synchronizer: asserts asynchronously, releases after two clock edges.
// In scan mode the port reset passes straight through so that the tester controls it.
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic meta;
    logic released;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            released <= 1'b0;
        end else begin
            meta <= 1'b1;
            released <= meta;
        end
    end

    assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
