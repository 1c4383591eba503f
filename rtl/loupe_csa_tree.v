// Carry-save adder tree
module loupe_csa_tree #(
  parameter ROWS = 3,
  parameter WIDTH = 8
) (
  input  [ROWS*WIDTH-1:0] rows,
  output      [WIDTH-1:0] sum,
  output      [WIDTH-1:0] carry
);

  // Reduce every group of three rows to a sum row and a shifted carry row,
  // level by level, until two rows are left
  function [2*WIDTH-1:0] reduce;
    input [ROWS*WIDTH-1:0] start;
    reg   [ROWS*WIDTH-1:0] current;
    reg   [ROWS*WIDTH-1:0] next;
    reg        [WIDTH-1:0] a;
    reg        [WIDTH-1:0] b;
    reg        [WIDTH-1:0] c;
    reg        [WIDTH-1:0] majority;
    integer                count;
    integer                groups;
    integer                level;
    integer                index;
    begin
      current = start;
      count = ROWS;
      for (level = 0; level < 16; level = level + 1) begin
        if (count > 2) begin
          groups = count / 3;
          next = {ROWS*WIDTH{1'b0}};
          for (index = 0; index < ROWS / 3; index = index + 1) begin
            if (index < groups) begin
              a = current[(3*index)*WIDTH +: WIDTH];
              b = current[(3*index+1)*WIDTH +: WIDTH];
              c = current[(3*index+2)*WIDTH +: WIDTH];
              majority = (a & b) | (a & c) | (b & c);
              next[(2*index)*WIDTH +: WIDTH] = a ^ b ^ c;
              next[(2*index+1)*WIDTH +: WIDTH] = majority << 1;
            end
          end
          for (index = 0; index < 2; index = index + 1) begin
            if (3 * groups + index < count)
              next[(2*groups+index)*WIDTH +: WIDTH] = current[(3*groups+index)*WIDTH +: WIDTH];
          end
          current = next;
          count = count - groups;
        end
      end
      reduce = (count > 1) ? current[2*WIDTH-1:0] : {{WIDTH{1'b0}}, current[WIDTH-1:0]};
    end
  endfunction

  assign {carry, sum} = reduce(rows);

endmodule
