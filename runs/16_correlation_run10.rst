Written by scripts/clock_correlation.py from /var/cache/corr_rel/4_cts.odb and /var/cache/corr_rel/5_skew.odb (/var/cache/corr_rel/5_skew.max.spef).

The tree stage's clock wires are estimated at 0.000232 kohm and 0.000173 pF a micron (set_wire_rc -clock), as the clock-tree stage estimates them.

Sinks of clk: 5599 matched, 0 unmatched (allowed 0), corner ss_100C_1v60.
==========  ==================  =============  =========  ===========  =========
database    parasitics          earliest (ns)  mean (ns)  latest (ns)  skew (ns)
==========  ==================  =============  =========  ===========  =========
4_cts.odb   placement estimate  2.977          3.352      3.769        0.793    
5_skew.odb  5_skew.max.spef     2.946          3.389      3.894        0.947    
==========  ==================  =============  =========  ===========  =========

Stage delay (driver cell and its output net) by tree level, over the sinks below each stage.
A later repeater is a clock buffer put in after the clock-tree stage, by the global-route stage or the ECO stage. The later repeater row is a part of the leaf parent's routed stage.

===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================
level            drivers  sinks  tree stage mean (ns)  sd     routed mean (ns)  sd     difference mean (ns)  sd     max     share of mean arrival change (ns)
===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================
port to root     1        5599   0.044                 0.000  0.042             0.000  -0.003                0.000  -0.003  -0.003                           
root buffer      1        5599   0.589                 0.000  0.557             0.000  -0.031                0.000  -0.031  -0.031                           
trunk 1          1        3366   0.587                 0.001  0.575             0.000  -0.012                0.001  -0.011  -0.007                           
trunk 2          2        3189   0.399                 0.005  0.407             0.015  +0.008                0.009  +0.016  +0.004                           
trunk 3          4        2963   0.376                 0.004  0.388             0.007  +0.012                0.007  +0.021  +0.007                           
trunk 4          8        2963   0.610                 0.062  0.654             0.078  +0.044                0.059  +0.159  +0.023                           
gate tap buffer  14       2636   0.565                 0.087  0.555             0.084  -0.010                0.020  +0.019  -0.005                           
clock gate       14       2636   0.403                 0.037  0.403             0.038  +0.000                0.009  +0.016  +0.000                           
gated tree 1     11       2350   0.452                 0.093  0.466             0.115  +0.014                0.035  +0.091  +0.006                           
gated tree 2     30       1475   0.378                 0.090  0.375             0.090  -0.003                0.012  +0.046  -0.001                           
leaf parent      121      5599   0.507                 0.085  0.546             0.123  +0.039                0.067  +0.395  +0.039                           
later repeater   2        150    -                     -      0.540             0.007  -                     -      -       -                                
leaf             840      5583   0.365                 0.043  0.369             0.042  +0.004                0.017  +0.050  +0.004                           
SRAM leaf        16       16     0.263                 0.032  0.270             0.038  +0.006                0.008  +0.024  +0.000                           
===============  =======  =====  ====================  =====  ================  =====  ====================  =====  ======  =================================

Stage change by level at the two ends of the routed arrivals, the 56 latest and the 56 earliest sinks (ns per sink of the end). A level that a sink's path lacks adds nothing for it.

===============  =================  ===================  =========================
level            latest sinks (ns)  earliest sinks (ns)  latest less earliest (ns)
===============  =================  ===================  =========================
port to root     -0.003             -0.003               +0.000                   
root buffer      -0.031             -0.031               +0.000                   
trunk 1          -0.011             -                    -0.011                   
trunk 2          +0.015             -                    +0.015                   
trunk 3          +0.018             -                    +0.018                   
trunk 4          +0.037             -                    +0.037                   
gate tap buffer  -                  -0.026               +0.026                   
clock gate       -                  -0.006               +0.006                   
gated tree 1     -                  -0.027               +0.027                   
gated tree 2     -                  -0.012               +0.012                   
leaf parent      +0.058             -0.014               +0.072                   
leaf             +0.024             -0.009               +0.033                   
all              +0.108             -0.128               +0.236                   
===============  =================  ===================  =========================

Sinks by group. A sink under an later repeater counts there, whatever else it is.

=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================
sinks                    count  tree stage mean (ns)  routed mean (ns)  change mean (ns)  change max (ns)  routed earliest (ns)  routed latest (ns)  routed skew without them (ns)
=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================
other flops              2695   3.514                 3.583             +0.069            +0.232           3.127                 3.894               0.852                        
under a split leaf       1143   3.232                 3.237             +0.005            +0.221           2.949                 3.798               0.947                        
behind a clock gate      1595   3.176                 3.152             -0.023            +0.180           2.946                 3.371               0.945                        
SRAM clock pin           16     3.432                 3.495             +0.063            +0.176           3.267                 3.705               0.947                        
under an later repeater  150    3.251                 3.560             +0.308            +0.334           3.486                 3.609               0.947                        
=======================  =====  ====================  ================  ================  ===============  ====================  ==================  =============================

Sinks by the distance from leaf parent to leaf (um, Manhattan, clock-tree stage places), sinks under later repeaters left out.

===================  =====  ======  ======================  ========================  ================  ==================
parent to leaf (um)  sinks  leaves  parent stage tree (ns)  parent stage routed (ns)  change mean (ns)  routed latest (ns)
===================  =====  ======  ======================  ========================  ================  ==================
0 to 100             2551   389     0.485                   0.512                     +0.030            3.894             
100 to 200           1773   276     0.507                   0.537                     +0.031            3.868             
200 to 400           972    143     0.541                   0.571                     +0.016            3.861             
400 to more          153    20      0.604                   0.652                     +0.065            3.711             
===================  =====  ======  ======================  ========================  ================  ==================

latest routed sink: u_ring/accept_q_reg/CLK (other flops), 3.769 ns to 3.894 ns

============  ============================  ===============  ===========  ===========
level         driver                        tree stage (ns)  routed (ns)  change (ns)
============  ============================  ===============  ===========  ===========
port to root  port                          0.044            0.042        -0.003     
root buffer   clk_root_buffer7540           0.589            0.557        -0.031     
trunk 1       clkbuf_0_clk_root7539         0.586            0.575        -0.011     
trunk 2       clkbuf_1_0_0_clk_root7539     0.402            0.418        +0.015     
trunk 3       clkbuf_2_1_0_clk_root7539     0.372            0.391        +0.018     
trunk 4       clkbuf_3_2_0_clk_root7539     0.691            0.728        +0.037     
leaf parent   clkbuf_5_9_0_clk_root7539     0.666            0.725        +0.059     
leaf          clkbuf_leaf_104_clk_root7539  0.419            0.459        +0.040     
============  ============================  ===============  ===========  ===========

earliest routed sink: lane[3].u_lane/sample_capture[0]_reg/CLK (behind a clock gate), 3.085 ns to 2.946 ns

===============  ==========================================  ===============  ===========  ===========
level            driver                                      tree stage (ns)  routed (ns)  change (ns)
===============  ==========================================  ===============  ===========  ===========
port to root     port                                        0.044            0.042        -0.003     
root buffer      clk_root_buffer7540                         0.589            0.557        -0.031     
gate tap buffer  gate_clock_buffer_6                         0.567            0.544        -0.023     
clock gate       lane\[3\].u_lane/u_mac_gate/u_cell          0.390            0.385        -0.005     
gated tree 1     clkbuf_0_lane\[3\].u_lane\/mac_clock        0.441            0.407        -0.034     
gated tree 2     clock_balance7560                           0.287            0.273        -0.014     
leaf parent      clock_parent_20                             0.405            0.389        -0.017     
leaf             clkbuf_leaf_15_lane\[3\].u_lane\/mac_clock  0.361            0.349        -0.012     
===============  ==========================================  ===============  ===========  ===========

largest change: lane[2].u_lane/imag_carry[17]_reg/CLK (under an later repeater), 3.240 ns to 3.574 ns

===============  =========================================  ===============  ===========  ===========
level            driver                                     tree stage (ns)  routed (ns)  change (ns)
===============  =========================================  ===============  ===========  ===========
port to root     port                                       0.044            0.042        -0.003     
root buffer      clk_root_buffer7540                        0.589            0.557        -0.032     
gate tap buffer  gate_clock_buffer_4                        0.516            0.535        +0.019     
clock gate       lane\[2\].u_lane/u_mac_gate/u_cell         0.368            0.381        +0.013     
gated tree 1     clkbuf_0_lane\[2\].u_lane\/mac_clock       0.433            0.446        +0.012     
gated tree 2     clock_balance7553                          0.285            0.288        +0.002     
leaf parent      clkbuf_2_0_0_lane\[2\].u_lane\/mac_clock   0.556            0.951        +0.395     
leaf             clkbuf_leaf_8_lane\[2\].u_lane\/mac_clock  0.449            0.375        -0.074     
later repeater   clock_tree_repeater7846                    -                0.545        -          
===============  =========================================  ===============  ===========  ===========

Clock nets by the level of their driver. The estimate's length is its capacitance over met3's 0.2150 fF/um, because its resistance also holds a via stack at every pin. Capacitances are wire only, coupling included.

===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======
level            nets  estimate (mm)  routed (mm)  routed / estimate  met1 %  met2 %  met3 %  met4 %  R tree stage (kohm)  R routed (kohm)  C tree stage (pF)  C routed (pF)  diodes
===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======
root buffer      1     1.05           1.30         1.24               1       3       92      4       0.49                 0.54             0.22               0.20           0     
trunk 1          1     0.58           0.73         1.25               0       2       96      2       0.25                 0.32             0.13               0.13           2     
trunk 2          2     0.47           0.65         1.38               2       4       60      33      0.29                 0.36             0.10               0.11           0     
trunk 3          4     1.64           2.08         1.27               1       4       52      43      0.68                 0.92             0.35               0.37           3     
trunk 4          8     9.46           13.49        1.43               5       12      41      42      3.91                 8.11             2.03               2.38           12    
gate tap buffer  14    9.05           11.33        1.25               1       2       66      30      3.09                 3.76             1.95               1.92           11    
clock gate       14    0.45           0.57         1.25               10      9       54      26      0.64                 0.79             0.10               0.09           2     
gated tree 1     11    8.23           11.84        1.44               3       14      56      27      3.50                 8.07             1.77               1.84           87    
gated tree 2     30    0.09           0.11         1.20               54      46      0       0       1.05                 0.91             0.02               0.02           0     
leaf parent      121   36.70          46.08        1.26               3       8       49      40      27.30                36.97            7.89               8.31           110   
later repeater   2     -              1.68         -                  1       3       48      48      -                    1.14             -                  0.28           9     
leaf             840   50.99          66.48        1.30               56      40      4       0       116.18               206.20           10.96              11.02          0     
SRAM leaf        16    0.17           0.23         1.32               25      28      22      24      0.47                 0.52             0.04               0.04           0     
===============  ====  =============  ===========  =================  ======  ======  ======  ======  ===================  ===============  =================  =============  ======

Routed clock wire of 1064 nets by layer, with 19968 vias. The extracted R per um is the rules' (rules.openrcx.sky130A.max.calibre). Wires at that R make 142.4 of the 268.6 kohm extracted, which leaves 6.32 ohm a via. C per um is fitted to the extracted nets (least squares, vias as a term of their own), and the last row divides the totals. Coupling is 39 % of the extracted capacitance.

=====  ===========  =========  ================  ===================  ===================  ==================
layer  length (mm)  share (%)  R rules (ohm/um)  R estimate (ohm/um)  C extracted (fF/um)  C estimate (fF/um)
=====  ===========  =========  ================  ===================  ===================  ==================
met1   39.81        25.4       1.6647            0.8929               0.1382               0.1724            
met2   34.23        21.9       1.6647            0.8929               0.1788               0.1362            
met3   49.43        31.6       0.2322            0.1567               0.1684               0.2150            
met4   33.08        21.1       0.2322            0.1567               0.1647               0.1481            
all    156.56       100.0      1.7156            0.1567 (met3)        0.1706               0.2150 (met3)     
=====  ===========  =========  ================  ===================  ===================  ==================

Nets in both: 1062, estimate 118.89 mm (its resistance over met3's alone would give 1007.45 mm), routed 154.88 mm, R 157.87 to 267.46 kohm, C 25.56 to 26.42 pF.
