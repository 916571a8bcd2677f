# Clock gate opened by its functional enable alone, not by test_mode
/ u_gate /s/\.SE(test_mode)/.SE(zero)/
