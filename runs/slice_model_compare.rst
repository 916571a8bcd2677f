..
   Generated file: written by make model-compare (scripts/model_compare.tcl and
   scripts/model_compare.py) on the databases of the run record Second closure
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
job_*   setup required            88    -13.8     -80.1    -10.7     -57.6
job_*   hold required             88     -2.7     -87.2     10.6     -42.5
job_*   clock to output, late      1     31.2      31.2     15.5      15.5
job_*   clock to output, early     1     -1.6      -1.6     -3.1      -3.1
mreq_*  setup required             1      5.0       5.0      0.5       0.5
mreq_*  hold required              1     54.7      54.7     29.2      29.2
mreq_*  clock to output, late     41     30.8      31.7     15.1      15.9
mreq_*  clock to output, early    41     11.2      13.1      4.9       6.2
fill_*  setup required           262    -35.6     -79.9    -20.8     -58.8
fill_*  hold required            262      8.7     -55.3      7.7      29.4
ireq_*  setup required             1      2.4       2.4     -0.9      -0.9
ireq_*  hold required              1     14.3      14.3     11.1      11.1
ireq_*  clock to output, late     21     31.2      31.7     15.5      15.9
ireq_*  clock to output, early    21     12.9      14.2      6.3       7.1
irsp_*  setup required            58      1.3     -19.4     -0.5     -10.9
irsp_*  hold required             58     25.0      60.6     27.3      32.4
rast_*  setup required             1     58.9      58.9     32.5      32.5
rast_*  hold required              1     99.6      99.6     57.8      57.8
rast_*  clock to output, late    421     26.9      31.0     11.5      15.2
rast_*  clock to output, early   421      8.2      13.0      1.9     -11.2
ft_*    setup required           290     20.8     101.2      8.1      55.3
ft_*    hold required            290     57.7     120.9     32.0      78.5
ft_*    clock to output, late    290     28.6      31.0     13.0     -16.4
ft_*    clock to output, early   290      8.8     -20.7      3.1     -25.5
stat_*  clock to output, late      4     31.2      31.6     15.5      15.8
stat_*  clock to output, early     4     13.8      14.1      6.7       7.0
scan_*  setup required             8     12.6      23.9      4.7       9.1
scan_*  hold required              8     56.5      64.0     30.5      33.9
scan_*  clock to output, late      8     30.3      31.0     14.5      15.2
scan_*  clock to output, early     8     11.9      13.3      5.0       6.2
clk     insertion, early        7276     16.9      16.9      7.4       7.4
clk     insertion, late         7276     47.4      47.4     26.6      26.6
rst_n   setup required             1    -13.9     -13.9    -15.3     -15.3
rst_n   hold required              1     28.5      28.5     15.2      15.2
======  ======================  ====  =======  ========  =======  ========

Pins not compared:

- absent from flat SS, flat FF: 2, VDD, VSS
- no setup required or hold required time in the flat and model sessions: 14, irsp_data[63:52], scan_en, test_mode

PASS model compare
