// Logic added to release 1.0's ring node by the ECO of release 1.1
// Its inputs are nets of the routed top: registers of the ring node, the ring input pins and the
// D inputs that the ECO takes over. It holds LANE_MASK, gates each lane's status levels by their
// mask bit, adds REV and LANE_MASK to the read data, and moves the end of the map to 0x2C.
// Release 1.0 reads 0 at 0x2B and 0x2C, so the new read data can be ORed into its own.
module cae_ring_node_eco (
    input         ring_clk,
    input         rst_n,

    // Ring input pins and frame decode registers
    input         ring_in_frame,
    input   [7:0] ring_in_data,
    input   [1:0] frame_byte,
    input         frame_hit,
    input         frame_write,
    input   [7:0] reg_address,

    // Synchronized lane levels, and the gated levels that replace them
    input  [15:0] lane_error_sync,
    output [15:0] lane_error_set,

    // Release 1.0's next state of the response registers, and the new one. Bits 7:5 of REV
    // and LANE_MASK read 0, so the ECO leaves those bits of ring_out_data as they are.
    input   [4:0] ring_out_next,
    input         address_outside_next,
    output  [4:0] ring_out_next_eco,
    output        address_outside_next_eco
);

    localparam [7:0] ADDR_REV = 8'h2B;
    localparam [7:0] REV_VALUE = 8'h11;
    localparam [7:0] ADDR_LANE_MASK = 8'h2C;

    reg [3:0] lane_mask;

    wire byte_address = ~ring_in_frame & (frame_byte == 2'd1);
    wire byte_data = ~ring_in_frame & (frame_byte == 2'd2);
    wire write_now = byte_data & frame_hit & frame_write;
    wire read_now = byte_data & frame_hit & ~frame_write;
    wire rev_selected = reg_address == ADDR_REV;
    wire mask_selected = reg_address == ADDR_LANE_MASK;

    // Lane mask
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_mask <= 4'd0;
        end else if (write_now & mask_selected) begin
            lane_mask <= ring_in_data[3:0];
        end
    end

    assign lane_error_set = lane_error_sync & ~{{4{lane_mask[3]}}, {4{lane_mask[2]}}, {4{lane_mask[1]}}, {4{lane_mask[0]}}};

    // Read data of the new registers
    wire [7:0] new_value = (rev_selected ? REV_VALUE : 8'd0) | (mask_selected ? {4'd0, lane_mask} : 8'd0);

    assign ring_out_next_eco = ring_out_next | (read_now ? new_value[4:0] : 5'd0);

    // End of the map
    wire new_address = (ring_in_data == ADDR_REV) | (ring_in_data == ADDR_LANE_MASK);

    assign address_outside_next_eco = address_outside_next & ~(byte_address & new_address);

endmodule
