# Chain 3 threads a flop of its own behind the slices as well as g3 ahead of them
/ u_so3 /s/\.A(last\[3\])/.A(x3)/
/ u_so3 /i\ SDFHx1_ASAP7_75t_L gx (.CLK(clk), .D(d), .QN(x3), .SE(scan_en), .SI(last[3]));
/^ wire d;/a\ wire x3;
