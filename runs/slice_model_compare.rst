..
   Generated file: written by make model-compare (scripts/model_compare.tcl and
   scripts/model_compare.py) on the databases of the run record Third closure
   pass, and copied here unchanged below the title.

Slice timing model against flat timing
======================================

Slice timing model against flat timing at u_slice1, functional mode, propagated clocks

- model SS, top: flow extraction, build/plr_top/6_final.spef
- model SS, model: build/plr_slice/views/plr_slice_ss.lib
- flat SS, top: flow extraction, build/plr_top/6_final.spef
- flat SS, slice: sign-off extraction, build/signoff/plr_slice/parasitics/SS.spef
- model FF, top: flow extraction, build/plr_top/6_final.spef
- model FF, model: build/plr_slice/views/plr_slice_ff.lib
- flat FF, top: flow extraction, build/plr_top/6_final.spef
- flat FF, slice: sign-off extraction, build/signoff/plr_slice/parasitics/FF.spef

Every figure is flat less model in ps, as the mean and the worst (largest in size) over the
group's pins. Required and arrival times are taken at the model's pin and, in the flat netlist,
at the port buffer inside the slice. Insertion is the clock arrival at the slice's registers and
memories, earliest and latest, against the model's clock pin arrival plus its min and max clock
tree path, and its pins column counts the registers and memories. No limit is judged here.

======  ======================  ====  =======  ========  =======  ========
group   quantity                pins  SS mean  SS worst  FF mean  FF worst
======  ======================  ====  =======  ========  =======  ========
job_*   setup required            88     -6.4     -55.7     -7.3     -33.0
job_*   hold required             88     39.0      67.4     24.5      32.9
job_*   clock to output, late      1     35.3      35.3     18.1      18.1
job_*   clock to output, early     1      1.9       1.9     -0.9      -0.9
mreq_*  setup required             1      8.0       8.0      2.5       2.5
mreq_*  hold required              1     58.7      58.7     31.7      31.7
mreq_*  clock to output, late     41     34.8      35.7     17.6      18.4
mreq_*  clock to output, early    41     14.7      16.6      7.1       8.3
fill_*  setup required           262    -21.3     -93.9    -13.2     -61.7
fill_*  hold required            262     21.4      51.8     14.0      31.1
ireq_*  setup required             1      6.7       6.7      1.1       1.1
ireq_*  hold required              1     37.9      37.9     30.2      30.2
ireq_*  clock to output, late     21     35.3      35.8     18.1      18.5
ireq_*  clock to output, early    21     16.5      17.7      8.5       9.2
irsp_*  setup required            58      4.4      21.4      1.6     -10.0
irsp_*  hold required             58     45.4      64.9     30.5      35.1
rast_*  setup required             1     61.2      61.2     33.8      33.8
rast_*  hold required              1    102.3     102.3     59.7      59.7
rast_*  clock to output, late    421     30.9      35.0     13.8      17.6
rast_*  clock to output, early   421     11.4      16.3      3.9     -11.1
ft_*    setup required           290     34.5     129.5     19.0      78.1
ft_*    hold required            290     61.7     130.2     34.3      85.6
ft_*    clock to output, late    290     32.6      35.0     15.4      17.5
ft_*    clock to output, early   290     12.3      15.2      5.3     -17.8
stat_*  clock to output, late      4     35.2      35.7     17.9      18.4
stat_*  clock to output, early     4     17.2      17.5      8.8       9.2
scan_*  setup required             8     14.0      21.5      6.5      10.4
scan_*  hold required              8     59.6      63.8     32.6      34.7
scan_*  clock to output, late      8     34.6      35.0     17.1      17.5
scan_*  clock to output, early     8     15.5      16.7      7.3       8.3
clk     insertion, early        7276     20.3      20.3      9.5       9.5
clk     insertion, late         7276     51.0      51.0     29.3      29.3
rst_n   setup required             1    -13.4     -13.4    -15.4     -15.4
rst_n   hold required              1     31.9      31.9     17.2      17.2
======  ======================  ====  =======  ========  =======  ========

Pins not compared:

- absent from flat SS, flat FF: 2, VDD, VSS
- no setup required or hold required time in the flat and model sessions: 14, irsp_data[63:52], scan_en, test_mode

PASS model compare
