// Merge of the two return stations' port lanes, placed in channel 1 after
// both station registers, so that one set of lanes runs to the south end.
// Dispatch gives a port at most one read a cycle, and a station lane is zero
// while not valid, so a plain OR merges them.

module trm_return_merge (
    input  logic [3:0]         near_valid,
    input  logic [3:0][5:0]    near_tag,
    input  logic [3:0][127:0]  near_data,
    input  logic [3:0]         mid_valid,
    input  logic [3:0][5:0]    mid_tag,
    input  logic [3:0][127:0]  mid_data,

    output logic [3:0]         lane_valid,
    output logic [3:0][5:0]    lane_tag,
    output logic [3:0][127:0]  lane_data
);

    assign lane_valid = near_valid | mid_valid;
    assign lane_tag = near_tag | mid_tag;
    assign lane_data = near_data | mid_data;

endmodule
