# clk one pitch west of its place
/^clk,/s/,125\.532,/,125.340,/
