r18 analyses: power, gating, IR drop and timing
===============================================

``make analyses`` (``flow/analyses.mk``) on r18's final netlist, SPEF and
database, in r18's clone at commit e618c5d (whose stage inputs are those
of release 1.2), beside the release run so20. r18's final database equals
r17's byte for byte, so these are the analyses that release 1.2 lacked.
The scripts and methods are those of the r12 records (*r12 power by unit
and class, and what gating and isolation save*, *r12 static IR drop per
rail*, *r12 timing per mode and corner*). The text below is what the
scripts wrote into ``build/analyses/``, cut to the tables; the r15 column
figures quoted in the prose are from record *r15 analyses: power, gating,
IR drop and timing*.

The banks' power comes from the typical-only Liberty view of
``fakeram7_64x256``, so every figure that includes them is an estimate.
The sign-off command's power check on the same database read 49.8 mW on
the workload (so19), with its own reading of the banks.

Power by class and unit
-----------------------

::

    By class, in mW:

    ====================  =========  =========  ======
    class                 full load  half load  idle
    ====================  =========  =========  ======
    clock tree                4.513      3.182   1.828
    registers                 3.658      2.006   0.344
    logic                     7.590      3.881   0.061
    banks                    17.893     17.891  17.889
    standard cells           15.760      9.070   2.232
    total                    33.654     26.961  20.121
    cells over full load          -      57.5%   14.2%
    ====================  =========  =========  ======

::

    By unit, in mW (banks included in their unit):

    =========================  =========  =========  ======
    unit                       full load  half load  idle
    =========================  =========  =========  ======
    command queue and address      0.490      0.327   0.157
    cache and banks               19.691     19.167  18.655
    aligner                        2.372      1.227   0.074
    filters                        6.874      3.651   0.033
    lanes                          2.889      1.270   0.026
    output                         0.334      0.336   0.212
    APB                            0.152      0.137   0.123
    clock distribution             0.841      0.841   0.841
    unassigned                     0.010      0.004   0.000
    total                         33.654     26.961  20.121
    =========================  =========  =========  ======


Against r15 (33.618 mW at full load, 26.941 half, 20.118 idle) the
totals rose by 0.036, 0.020 and 0.003 mW, most of it in logic (7.567 to
7.590 mW), the class that holds the hold buffers (306 more than in r15);
the ratios stay at 57.5% (r15: 57.6%) and 14.2%.

Clock gating and isolation
--------------------------

::

    Total power in mW, and what each measure saves against the copy without it, in mW and as a share of that copy's standard-cell power (the banks draw the same in every copy):

    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    load       as built  gates open  isolation open  both open  gating saves    isolation saves  both save
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    full load    33.654      52.115          33.903     52.364  18.461 (53.9%)     0.249 (1.6%)  18.711 (54.3%)
    half load    26.961      47.858          27.053     47.950  20.897 (69.7%)     0.092 (1.0%)  20.989 (69.8%)
    idle         20.121      43.504          20.121     43.504  23.383 (91.3%)     0.000 (0.0%)  23.383 (91.3%)

Gating saves 53.9% of the cells' power at full load (r15: 54.0%), and
isolation 1.6% (r15: 1.6%).

IR drop
-------

::

    ====  ==============  ==========  =========  ============  =========
    rail  bumps (points)  worst drop  of supply  average drop  power
    ====  ==============  ==========  =========  ============  =========
    VDD         14 (108)     5.06 mV      0.72%       0.37 mV   33.80 mW
    VSS          11 (99)     5.34 mV      0.76%       0.34 mV   33.80 mW
    ====  ==============  ==========  =========  ============  =========

The drop fell from 0.75% and 0.79% (r15) to 0.72% and 0.76%; the sign-off
command's ir check read 0.92% and 1.00% on the same database (so19).

Timing by mode and corner
-------------------------

::

    Slack in ps; total negative slack summed over endpoints; failing endpoints out of all timed:

    =====  ======  ======  =========  =======  ====  ========  =======  =========
    mode   corner  setup   setup TNS  failing  hold  hold TNS  failing  endpoints
    =====  ======  ======  =========  =======  ====  ========  =======  =========
    func   SS        12.5        0.0        0  25.9       0.0        0      18853
    func   TT       144.2        0.0        0  16.5       0.0        0      18853
    func   FF       213.5        0.0        0   9.2       0.0        0      18853
    shift  SS      5446.7        0.0        0  25.9       0.0        0      18853
    shift  TT      5607.7        0.0        0  16.5       0.0        0      18853
    shift  FF      5691.6        0.0        0   9.2       0.0        0      18853
    =====  ======  ======  =========  =======  ====  ========  =======  =========

::

    Clock tree at the registers, clock gates and banks left out: insertion is the mean latency of the registers' clock pins (midway between early and late), skew the spread of those latencies, in ps. The last column gives the range of the banks' latencies.

    =====  ======  ========  =========  =========  ==============  =====  ==============
    mode   corner  clock     registers  insertion  range           skew   banks
    =====  ======  ========  =========  =========  ==============  =====  ==============
    func   SS      core_clk       8347      363.5  325.0 to 426.8  101.8  216.7 to 268.9
    func   SS          pclk         83      202.7  193.9 to 209.8   15.9               -
    func   TT      core_clk       8347      270.0  240.4 to 329.5   89.1  158.5 to 208.5
    func   TT          pclk         83      143.4  135.8 to 149.1   13.4               -
    func   FF      core_clk       8347      218.4  190.8 to 275.1   84.3  126.8 to 173.7
    func   FF          pclk         83      110.8  103.4 to 115.9   12.5               -

::

    Port groups in func: worst setup and hold slack in ps of the paths from the group's inputs and to its outputs, each timed against its budget:

    ==================  =========================  ========  =======  ========  =======  ========  =======
    ports               budget                     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
    ==================  =========================  ========  =======  ========  =======  ========  =======
    AXI read inputs     471.5 ps, 50% of core_clk      15.6     57.0     144.2     30.9     213.5     13.4
    AXI read outputs    471.5 ps, 50% of core_clk     218.4    112.3     280.0     79.3     311.7     58.8
    command inputs      377.2 ps, 40% of core_clk      12.5     64.0     173.5     31.3     257.4     15.3
    command outputs     377.2 ps, 40% of core_clk     297.1    198.7     375.1    137.3     418.0     99.7
    prediction inputs   377.2 ps, 40% of core_clk      85.5     50.3     220.1     30.9     293.9     19.4
    prediction outputs  377.2 ps, 40% of core_clk     314.5    110.1     389.7     74.3     431.4     52.6
    APB inputs          5000.0 ps, 50% of pclk       4596.4     42.2    4710.8     22.5    4772.1     10.3
    APB outputs         5000.0 ps, 50% of pclk       4803.6    104.7    4859.4     69.1    4891.2     48.7
    scan inputs         377.2 ps, 40% of core_clk     260.6     44.0     349.9     21.4     399.0      9.2
    scan outputs        377.2 ps, 40% of core_clk     260.3    105.0     344.1     69.0     390.6     47.1

The figures equal so19's slack and clock figures (setup +12.5 ps at SS,
hold +9.2 ps at FF, insertion 363.5 ps, skew 101.8 ps at SS). The command
inputs stay the worst setup group at SS (+12.5 ps; r15: +5.4 ps), and the
scan inputs, whose hold at SS was +5.1 ps in r15, now read +44.0 ps at SS
and +9.2 ps at FF. The AXI read inputs' setup at SS fell from +44.3 ps
(r15) to +15.6 ps; they are the paths whose endpoints under the
global-route stage's hold margin rose from 23 to 192 (record *r16 and
r17: a repeatable build*), and how much of the fall the added hold
buffers cause was not measured.
