# f22 fed from f20 instead of f21, so f20 drives two scan inputs
/ f22 /s/\.SI(q21)/.SI(q20)/
