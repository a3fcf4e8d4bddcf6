// Lowest set bit of 64

module rma_tag_first (
    input  [63:0] vector,
    output        found,
    output [5:0]  index
);

    reg [7:0] group_any;
    reg [2:0] group_low [0:7];
    reg [2:0] first_group;
    integer   group;
    integer   position;

    // Encode each group of eight, then pick the lowest group
    always @* begin
        for (group = 0; group < 8; group = group + 1) begin
            group_any[group] = |vector[8*group +: 8];
            group_low[group] = 3'd0;
            for (position = 7; position >= 0; position = position - 1)
                if (vector[8*group + position])
                    group_low[group] = position[2:0];
        end
        first_group = 3'd0;
        for (group = 7; group >= 0; group = group - 1)
            if (group_any[group])
                first_group = group[2:0];
    end

    assign found = |group_any;
    assign index = {first_group, group_low[first_group]};

endmodule
