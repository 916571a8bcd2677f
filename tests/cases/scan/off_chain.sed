# f41 taken off chain 4, which then ends at f40
/ f41 /s/\.SI(q40)/.SI(d)/
/ u_so4 /s/\.A(q41)/.A(q40)/
