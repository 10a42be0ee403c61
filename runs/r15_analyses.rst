r15 analyses: power, gating, IR drop and timing
===============================================

``make analyses`` (``flow/analyses.mk``) on r15's final netlist, SPEF and
database in r15's clone at commit d788b4b, after the sign-off runs so15 and
so16, with ``make -j 4``. The scripts and methods are those of the r12
records (*r12 power by unit and class, and what gating and isolation save*,
*r12 static IR drop per rail*, *r12 timing per mode and corner*). The text below is
what the scripts wrote into ``build/analyses/``, cut to the tables.

The banks' power comes from the typical-only Liberty view of
``fakeram7_64x256``, so every figure that includes them is an estimate.
The sign-off command's power check on the same database read 49.7 mW on
the workload (so15), with its own reading of the banks.

Power by class and unit
-----------------------

::

    By class, in mW:

    ====================  =========  =========  ======
    class                 full load  half load  idle  
    ====================  =========  =========  ======
    clock tree                4.500      3.175   1.826
    registers                 3.657      2.006   0.344
    logic                     7.567      3.869   0.059
    banks                    17.893     17.891  17.889
    standard cells           15.724      9.050   2.229
    total                    33.618     26.941  20.118
    cells over full load          -      57.6%   14.2%
    ====================  =========  =========  ======

    By unit, in mW (banks included in their unit):

    =========================  =========  =========  ======
    unit                       full load  half load  idle  
    =========================  =========  =========  ======
    command queue and address      0.487      0.325   0.156
    cache and banks               19.686     19.166  18.657
    aligner                        2.367      1.224   0.073
    filters                        6.854      3.640   0.033
    lanes                          2.890      1.270   0.026
    output                         0.334      0.336   0.212
    APB                            0.150      0.136   0.122
    clock distribution             0.839      0.839   0.839
    unassigned                     0.010      0.004   0.000
    total                         33.618     26.941  20.118
    =========================  =========  =========  ======

Against r12, the clock tree class fell from 6.033 to 4.500 mW at full load,
since the tree buffers that the repair stage made smaller draw less on
every edge. Idle, most gated branches are stopped, and the class moved
only from 1.863 to 1.826 mW, so the idle ratio rose from 13.1% to 14.2%.
Registers and logic are unchanged. Gating saves 54.0% of the cells' power
at full load (r12: 58.2%), since the copy with the gates open now has the
smaller tree as well.

Clock gating and isolation
--------------------------

::

    Total power in mW, and what each measure saves against the copy without it, in mW and as a share of that copy's standard-cell power (the banks draw the same in every copy):

    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    load       as built  gates open  isolation open  both open  gating saves    isolation saves  both save     
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    full load    33.618      52.060          33.867     52.309  18.442 (54.0%)     0.249 (1.6%)  18.692 (54.3%)
    half load    26.941      47.814          27.032     47.905  20.873 (69.8%)     0.091 (1.0%)  20.964 (69.8%)
    idle         20.118      43.472          20.119     43.472  23.353 (91.3%)     0.000 (0.0%)  23.353 (91.3%)
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============

IR drop
-------

::

    ====  ==============  ==========  =========  ============  =========
    rail  bumps (points)  worst drop  of supply  average drop  power    
    ====  ==============  ==========  =========  ============  =========
    VDD         14 (108)     5.24 mV      0.75%       0.37 mV   33.70 mW
    VSS          11 (99)     5.54 mV      0.79%       0.34 mV   33.70 mW
    ====  ==============  ==========  =========  ============  =========

Timing by mode and corner
-------------------------

::

    =====  ======  ======  =========  =======  ====  ========  =======  =========
    mode   corner  setup   setup TNS  failing  hold  hold TNS  failing  endpoints
    =====  ======  ======  =========  =======  ====  ========  =======  =========
    func   SS         5.4        0.0        0   5.1       0.0        0      18853
    func   TT       167.2        0.0        0   5.4       0.0        0      18853
    func   FF       228.1        0.0        0   3.9       0.0        0      18853
    shift  SS      5439.6        0.0        0   5.1       0.0        0      18853
    shift  TT      5603.7        0.0        0   5.4       0.0        0      18853
    shift  FF      5687.0        0.0        0   3.9       0.0        0      18853
    =====  ======  ======  =========  =======  ====  ========  =======  =========

::

    ==================  =========================  ========  =======  ========  =======  ========  =======
    ports               budget                     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
    ==================  =========================  ========  =======  ========  =======  ========  =======
    AXI read inputs     471.5 ps, 50% of core_clk      44.3     48.9     167.2     20.7     228.1      3.9
    AXI read outputs    471.5 ps, 50% of core_clk     219.2    110.3     278.5     74.1     310.6     54.3
    command inputs      377.2 ps, 40% of core_clk       5.4     57.9     169.5     29.3     252.8     12.7
    command outputs     377.2 ps, 40% of core_clk     307.2    194.5     380.3    129.8     422.6     92.9
    prediction inputs   377.2 ps, 40% of core_clk      72.8     56.5     213.6     40.0     288.1     28.3
    prediction outputs  377.2 ps, 40% of core_clk     312.5    114.2     384.1     74.5     426.4     53.0
    APB inputs          5000.0 ps, 50% of pclk       4600.7     46.0    4711.6     25.0    4774.1     11.0
    APB outputs         5000.0 ps, 50% of pclk       4802.2     99.4    4857.8     65.3    4889.0     46.2
    scan inputs         377.2 ps, 40% of core_clk     275.5      5.1     365.2      5.4     411.2      4.2
    scan outputs        377.2 ps, 40% of core_clk     262.6    107.7     341.0     67.5     382.7     45.7
    ==================  =========================  ========  =======  ========  =======  ========  =======

