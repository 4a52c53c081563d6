Written by scripts/clock_correlation.py from /var/cache/run9_an/4_cts.odb and /var/cache/run9_an/5_2_eco.odb (/var/cache/run9_an/5_2_eco.max.spef).

Sinks of clk: 5599 matched, 0 unmatched (allowed 0), corner ss_100C_1v60.
===========  ==================  =============  =========  ===========  =========
database     parasitics          earliest (ns)  mean (ns)  latest (ns)  skew (ns)
===========  ==================  =============  =========  ===========  =========
4_cts.odb    placement estimate  3.301          3.688      3.977        0.676    
5_2_eco.odb  5_2_eco.max.spef    2.991          3.443      4.041        1.050    
===========  ==================  =============  =========  ===========  =========

Stage delay (driver cell and its output net) by tree level, over the sinks below each stage.
A later repeater is a clock buffer put in after the clock-tree stage, by the global-route stage or the ECO stage. The later repeater row is a part of the leaf parent's routed stage.

===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================
level            drivers  sinks  tree stage mean (ns)  sd     routed mean (ns)  sd     difference mean (ns)  sd     max     share of mean arrival change (ns)
===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================
port to root     1        5599   0.044                 0.000  0.042             0.000  -0.003                0.000  -0.003  -0.003                           
root buffer      1        5599   0.651                 0.000  0.575             0.001  -0.076                0.001  -0.074  -0.076                           
trunk 1          1        3265   0.666                 0.000  0.590             0.001  -0.076                0.001  -0.075  -0.044                           
trunk 2          2        3045   0.428                 0.020  0.406             0.025  -0.022                0.005  -0.017  -0.012                           
trunk 3          4        2963   0.405                 0.004  0.384             0.013  -0.021                0.013  -0.005  -0.011                           
trunk 4          8        2963   0.438                 0.018  0.402             0.024  -0.036                0.026  +0.020  -0.019                           
gate tap buffer  14       2636   0.652                 0.092  0.603             0.091  -0.049                0.034  +0.076  -0.023                           
gate balance     37       6717   0.223                 0.055  0.219             0.056  -0.003                0.012  +0.046  -0.004                           
clock gate       14       2636   0.332                 0.010  0.328             0.007  -0.005                0.004  +0.003  -0.002                           
gated tree 1     9        2233   0.386                 0.029  0.359             0.031  -0.027                0.008  +0.002  -0.011                           
leaf parent      67       5599   0.618                 0.119  0.590             0.131  -0.029                0.069  +0.455  -0.029                           
later repeater   2        96     -                     -      0.647             0.063  -                     -      -       -                                
leaf             840      5583   0.422                 0.065  0.410             0.061  -0.012                0.016  +0.067  -0.012                           
SRAM leaf        16       16     0.385                 0.039  0.365             0.038  -0.020                0.033  +0.009  -0.000                           
===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================

Stage change by level at the two ends of the routed arrivals, the 56 latest and the 56 earliest sinks (ns per sink of the end). A level that a sink's path lacks adds nothing for it.

===============  =================  ===================  =========================
level            latest sinks (ns)  earliest sinks (ns)  latest less earliest (ns)
===============  =================  ===================  =========================
port to root     -0.003             -0.003               +0.000                   
root buffer      -0.076             -0.074               -0.002                   
trunk 1          -0.075             -                    -0.075                   
trunk 2          -0.018             -                    -0.018                   
trunk 3          -0.021             -                    -0.021                   
trunk 4          -0.010             -                    -0.010                   
gate tap buffer  -                  -0.088               +0.088                   
gate balance     -                  -0.022               +0.022                   
clock gate       -                  -0.012               +0.012                   
gated tree 1     -                  -0.032               +0.032                   
leaf parent      +0.437             -0.055               +0.492                   
leaf             -0.050             -0.023               -0.027                   
all              +0.184             -0.310               +0.494                   
===============  =================  ===================  =========================

Sinks by group. A sink under an later repeater counts there, whatever else it is.

=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================
sinks                    count  tree stage mean (ns)  routed mean (ns)  change mean (ns)  change max (ns)  routed earliest (ns)  routed latest (ns)  routed skew without them (ns)
=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================
other flops              2625   3.667                 3.391             -0.277            -0.126           3.087                 3.753               1.050                        
under a split leaf       1196   3.705                 3.458             -0.247            +0.007           3.016                 3.855               1.050                        
behind a clock gate      1668   3.703                 3.483             -0.219            +0.001           2.991                 3.848               1.025                        
SRAM clock pin           14     3.603                 3.320             -0.283            -0.174           3.075                 3.505               1.050                        
under an later repeater  96     3.809                 3.986             +0.177            +0.217           3.911                 4.041               0.864                        
=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================

Sinks by the distance from leaf parent to leaf (um, Manhattan, clock-tree stage places), sinks under later repeaters left out.

===================  =====  ======  ======================  ========================  ================  ==================
parent to leaf (um)  sinks  leaves  parent stage tree (ns)  parent stage routed (ns)  change mean (ns)  routed latest (ns)
===================  =====  ======  ======================  ========================  ================  ==================
0 to 100             1232   173     0.558                   0.523                     -0.233            3.752             
100 to 200           1792   258     0.635                   0.592                     -0.264            3.741             
200 to 400           1879   308     0.633                   0.594                     -0.263            3.753             
400 to more          600    93      0.633                   0.616                     -0.230            3.855             
===================  =====  ======  ======================  ========================  ================  ==================

latest routed sink: lane[0].u_lane/delay_write_data[18]_reg/CLK (under an later repeater), 3.832 ns to 4.041 ns

==============  ============================  ===============  ===========  ===========
level           driver                        tree stage (ns)  routed (ns)  change (ns)
==============  ============================  ===============  ===========  ===========
port to root    port                          0.044            0.042        -0.003     
root buffer     clk_root_buffer7540           0.651            0.575        -0.076     
trunk 1         clkbuf_0_clk_root7539         0.666            0.591        -0.075     
trunk 2         clkbuf_1_0_0_clk_root7539     0.445            0.427        -0.017     
trunk 3         clkbuf_2_0_0_clk_root7539     0.408            0.371        -0.037     
trunk 4         clkbuf_3_1_0_clk_root7539     0.432            0.387        -0.045     
leaf parent     clkbuf_5_5_0_clk_root7539     0.704            1.158        +0.454     
leaf            clkbuf_leaf_349_clk_root7539  0.480            0.490        +0.010     
later repeater  clock_repeater8697            -                0.716        -          
==============  ============================  ===============  ===========  ===========

earliest routed sink: lane[1].u_lane/imag_carry[28]_reg/CLK (behind a clock gate), 3.301 ns to 2.991 ns

===============  ============================================  ===============  ===========  ===========
level            driver                                        tree stage (ns)  routed (ns)  change (ns)
===============  ============================================  ===============  ===========  ===========
port to root     port                                          0.044            0.042        -0.003     
root buffer      clk_root_buffer7540                           0.651            0.577        -0.074     
gate tap buffer  gate_clock_buffer_2                           0.634            0.547        -0.088     
gate balance     lane\[1\].u_lane/u_mac_gate/gate_balance7544  0.287            0.265        -0.022     
clock gate       lane\[1\].u_lane/u_mac_gate/u_cell            0.359            0.347        -0.012     
gated tree 1     clkbuf_0_lane\[1\].u_lane\/mac_clock          0.370            0.337        -0.032     
leaf parent      clkbuf_1_1__f_lane\[1\].u_lane\/mac_clock     0.581            0.525        -0.056     
leaf             clkbuf_leaf_20_lane\[1\].u_lane\/mac_clock    0.374            0.352        -0.022     
===============  ============================================  ===============  ===========  ===========

largest change: lane[0].u_lane/delay_write_data[4]_reg/CLK (under an later repeater), 3.801 ns to 4.018 ns

==============  ============================  ===============  ===========  ===========
level           driver                        tree stage (ns)  routed (ns)  change (ns)
==============  ============================  ===============  ===========  ===========
port to root    port                          0.044            0.042        -0.003     
root buffer     clk_root_buffer7540           0.651            0.575        -0.076     
trunk 1         clkbuf_0_clk_root7539         0.666            0.591        -0.075     
trunk 2         clkbuf_1_0_0_clk_root7539     0.445            0.427        -0.017     
trunk 3         clkbuf_2_0_0_clk_root7539     0.408            0.371        -0.037     
trunk 4         clkbuf_3_1_0_clk_root7539     0.432            0.387        -0.045     
leaf parent     clkbuf_5_5_0_clk_root7539     0.704            1.159        +0.455     
leaf            clkbuf_leaf_348_clk_root7539  0.449            0.466        +0.017     
later repeater  clock_repeater8697            -                0.717        -          
==============  ============================  ===============  ===========  ===========

Clock nets by the level of their driver. The estimate's length is its capacitance over met3's 0.2150 fF/um, because its resistance also holds a via stack at every pin. Capacitances are wire only, coupling included.

===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======
level            nets  estimate (mm)  routed (mm)  routed / estimate  met1 %  met2 %  met3 %  met4 %  R tree stage (kohm)  R routed (kohm)  C tree stage (pF)  C routed (pF)  diodes
===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======
root buffer      1     1.30           1.31         1.01               3       4       90      4       0.41                 0.65             0.28               0.20           3     
trunk 1          1     0.72           0.76         1.06               0       2       93      5       0.22                 0.30             0.16               0.12           0     
trunk 2          2     0.58           0.66         1.13               2       3       58      38      0.21                 0.32             0.13               0.11           0     
trunk 3          4     2.03           2.08         1.02               1       1       53      46      0.52                 0.79             0.44               0.37           3     
trunk 4          8     3.75           3.90         1.04               0       5       42      53      1.27                 1.96             0.81               0.63           1     
gate tap buffer  14    12.72          13.14        1.03               3       4       69      23      2.47                 7.91             2.73               2.38           245   
gate balance     37    0.23           0.23         0.99               47      53      0       0       1.30                 1.23             0.05               0.04           0     
clock gate       14    0.20           0.21         1.08               34      35      30      0       0.51                 0.69             0.04               0.03           0     
gated tree 1     9     4.57           4.68         1.02               2       5       52      41      1.38                 2.39             0.98               0.78           4     
leaf parent      67    49.90          51.28        1.03               4       10      48      38      23.62                39.23            10.73              9.27           16    
later repeater   2     -              1.90         -                  7       18      46      29      -                    1.70             -                  0.35           0     
leaf             840   52.04          67.55        1.30               55      40      4       0       117.36               209.97           11.19              11.26          0     
SRAM leaf        16    0.17           0.22         1.31               24      28      22      26      0.47                 0.50             0.04               0.04           0     
===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======

Routed clock wire of 1015 nets by layer, with 19881 vias. The extracted R per um is the rules' (rules.openrcx.sky130A.max.calibre). Wires at that R make 141.1 of the 267.6 kohm extracted, which leaves 6.37 ohm a via. C per um is fitted to the extracted nets (least squares, vias as a term of their own), and the last row divides the totals. Coupling is 41 % of the extracted capacitance.

=====  ===========  =========  ================  ===================  ===================  ==================
layer  length (mm)  share (%)  R rules (ohm/um)  R estimate (ohm/um)  C extracted (fF/um)  C estimate (fF/um)
=====  ===========  =========  ================  ===================  ===================  ==================
met1   40.39        27.3       1.6647            0.8929               0.1611               0.1724            
met2   34.12        23.1       1.6647            0.8929               0.1911               0.1362            
met3   45.00        30.4       0.2322            0.1567               0.1820               0.2150            
met4   28.42        19.2       0.2322            0.1567               0.1738               0.1481            
all    147.93       100.0      1.8093            0.1567 (met3)        0.1730               0.2150 (met3)     
=====  ===========  =========  ================  ===================  ===================  ==================

Nets in both: 1013, estimate 128.22 mm (its resistance over met3's alone would give 955.64 mm), routed 146.03 mm, R 149.75 to 265.95 kohm, C 27.56 to 25.24 pF.
