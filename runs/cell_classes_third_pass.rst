..
   Generated file: written by make cell-classes (scripts/cell_classes.py) on
   the stage databases of the run record Third closure pass, both levels,
   and copied here unchanged below the title.

Cells by class, third closure pass
==================================

plr_slice: instances / area in um2 by class at each stage

=========================  ================  ================  ================  ================  ==================  ==================
class                      1_synth           2_floorplan       3_place           4_cts             5_route             6_final
=========================  ================  ================  ================  ================  ==================  ==================
synthesis logic            24,868 / 2,405.1  24,868 / 2,405.4  22,292 / 2,217.7  22,292 / 2,217.8  22,292 / 2,217.8    22,292 / 2,217.8
flops                      7,263 / 2,117.9   0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0             0 / 0.0
scan swap (SDFH)           0 / 0.0           7,263 / 2,647.4   7,263 / 2,650.1   7,263 / 2,650.1   7,263 / 2,650.1     7,263 / 2,650.1
taps and end caps          0 / 0.0           3,975 / 115.9     3,975 / 115.9     3,975 / 115.9     3,975 / 115.9       3,975 / 115.9
tie cells                  2 / 0.1           184 / 8.0         176 / 7.7         176 / 7.7         176 / 7.7           176 / 7.7
repair buffers and clones  0 / 0.0           0 / 0.0           1,876 / 197.7     2,445 / 337.6     2,445 / 337.6       2,445 / 337.6
port buffers               0 / 0.0           0 / 0.0           1,197 / 87.3      1,197 / 87.4      1,197 / 87.4        1,197 / 87.4
clock tree                 0 / 0.0           0 / 0.0           0 / 0.0           1,714 / 267.4     1,714 / 267.4       1,714 / 267.4
hold buffers               0 / 0.0           0 / 0.0           0 / 0.0           4,029 / 411.2     4,029 / 411.2       4,041 / 412.4
post-route ECO             0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0             0 / 0.0
fillers and decaps         0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0           63,820 / 9,931.6    63,824 / 9,930.4
all standard cells         32,133 / 4,523.1  36,290 / 5,176.7  36,779 / 5,276.5  43,091 / 6,095.1  106,911 / 16,026.7  106,927 / 16,026.7
macros                     13 / 6,835.1      13 / 6,835.1      13 / 6,835.1      13 / 6,835.1      13 / 6,835.1        13 / 6,835.1
resized since synthesis    0                 2                 302               346               346                 414
=========================  ================  ================  ================  ================  ==================  ==================

Read from build/plr_slice, block plr_slice.
The last row counts cells that kept their synthesis name but not their master, without the scan swap.
A stage that was not built or could not be read is shown as such, never as zero.

plr_top: instances / area in um2 by class at each stage

=========================  ================  ================  ================  ================  ==================  ==================
class                      1_synth           2_floorplan       3_place           4_cts             5_route             6_final
=========================  ================  ================  ================  ================  ==================  ==================
synthesis logic            16,566 / 1,525.2  16,566 / 1,525.2  15,166 / 1,427.5  15,166 / 1,428.5  15,166 / 1,428.5    15,166 / 1,428.6
flops                      6,049 / 1,764.2   4 / 1.5           4 / 1.5           4 / 1.5           4 / 1.5             4 / 1.5
scan swap (SDFH)           0 / 0.0           6,045 / 2,203.4   6,045 / 2,208.6   6,045 / 2,208.6   6,045 / 2,208.6     6,045 / 2,208.7
taps and end caps          0 / 0.0           12,461 / 363.4    12,461 / 363.4    12,461 / 363.4    12,461 / 363.4      12,461 / 363.4
tie cells                  9 / 0.4           190 / 8.3         190 / 8.3         190 / 8.3         190 / 8.3           190 / 8.3
repair buffers and clones  0 / 0.0           0 / 0.0           5,670 / 715.1     6,213 / 846.6     6,213 / 846.6       6,358 / 878.3
port buffers               0 / 0.0           0 / 0.0           2,433 / 177.4     2,433 / 177.4     2,433 / 177.4       2,433 / 177.4
clock tree                 0 / 0.0           0 / 0.0           0 / 0.0           1,538 / 238.2     1,538 / 238.2       1,538 / 238.2
hold buffers               0 / 0.0           0 / 0.0           0 / 0.0           5,148 / 525.3     5,148 / 525.3       5,343 / 545.2
post-route ECO             0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0             8 / 1.4
fillers and decaps         0 / 0.0           0 / 0.0           0 / 0.0           0 / 0.0           228,893 / 59,980.7  228,940 / 59,927.5
other: split*              0 / 0.0           0 / 0.0           0 / 0.0           1 / 0.1           1 / 0.1             1 / 0.1
all standard cells         22,624 / 3,289.8  35,266 / 4,101.8  41,969 / 4,901.7  49,199 / 5,797.9  278,092 / 65,778.7  278,487 / 65,778.7
macros                     16 / 106,372.8    16 / 106,372.8    16 / 106,372.8    16 / 106,372.8    16 / 106,372.8      16 / 106,372.8
resized since synthesis    0                 0                 1,052             1,271             1,271               2,027
=========================  ================  ================  ================  ================  ==================  ==================

Read from build/plr_top, block plr_top.
The last row counts cells that kept their synthesis name but not their master, without the scan swap.
A stage that was not built or could not be read is shown as such, never as zero.
other: split* matches no class, for example g_bank\[3\].u_bank/split
