r12 power by unit and class, and what gating and isolation save
================================================================

``make analyses`` (targets analyses-power and analyses-gating, in
``flow/analyses.mk``) on r12's final netlist and SPEF in the clean clone
at commit 28fa61e, beside the sign-off run so12. The testbench's workload,
half-load and idle runs gave the activity on the final netlist
(``scripts/bench_activity.py``), OpenSTA gave each instance's power at TT
(``scripts/instance_power.tcl``), and ``scripts/power_units.py`` and
``scripts/gating_savings.py`` summed it. The copies with clock gates or
isolation held open were written by ``scripts/open_enables.py``. The text
below is what those scripts wrote into ``build/analyses/power.txt`` and
``gating.txt``, unchanged.

The banks' power comes from the typical-only Liberty view of
``fakeram7_64x256``, so every figure that includes them is an estimate.
The sign-off command's power check on the same database read 51.0 mW on
the workload (so12), with its own reading of the banks.

Power
-----

::

    Power at TT (0.7 V, 25 C) on the netlist build/flow/results/asap7/prattle_mc/base/6_final.v (sha256 1b8b909bf3b9), with extracted parasitics (build/flow/results/asap7/prattle_mc/base/6_final.spef) and the testbench's activity over each run's steady window (scripts/bench_activity.py). OpenSTA gave the power of each instance (scripts/instance_power.tcl), and scripts/power_units.py summed it by class and unit.
    
    Activity annotated: full load 100.0% of pins, half load 100.0% of pins, idle 100.0% of pins.
    
    By class, in mW:
    
    ====================  =========  =========  ======
    class                 full load  half load  idle  
    ====================  =========  =========  ======
    clock tree                6.033      3.966   1.863
    registers                 3.658      2.006   0.344
    logic                     7.566      3.869   0.059
    banks                    17.893     17.891  17.889
    standard cells           17.256      9.841   2.266
    total                    35.150     27.732  20.155
    cells over full load          -      57.0%   13.1%
    ====================  =========  =========  ======
    
    By unit, in mW (banks included in their unit):
    
    =========================  =========  =========  ======
    unit                       full load  half load  idle  
    =========================  =========  =========  ======
    command queue and address      0.557      0.360   0.157
    cache and banks               19.745     19.196  18.659
    aligner                        2.569      1.328   0.079
    filters                        7.612      4.021   0.034
    lanes                          3.299      1.476   0.029
    output                         0.345      0.347   0.212
    APB                            0.155      0.141   0.127
    clock distribution             0.859      0.859   0.859
    unassigned                     0.010      0.004   0.000
    total                         35.150     27.732  20.155
    =========================  =========  =========  ======
    
    By unit and class at full load, in mW (cells in brackets):
    
    =========================  ===========  ============  =============  ==========  ======
    unit                       clock tree   registers     logic          banks       total 
    =========================  ===========  ============  =============  ==========  ======
    command queue and address  0.243 (141)  0.185 (1305)   0.129 (6658)           -   0.557
    cache and banks            0.688 (308)  0.276 (1492)   0.888 (9453)  17.893 (6)  19.745
    aligner                     0.670 (53)   0.327 (216)   1.572 (3117)           -   2.569
    filters                    2.045 (236)  1.651 (1201)  3.916 (13843)           -   7.612
    lanes                      1.202 (538)  1.118 (2943)   0.979 (5741)           -   3.299
    output                      0.218 (86)   0.086 (604)   0.041 (1182)           -   0.345
    APB                        0.109 (115)   0.015 (669)   0.031 (2723)           -   0.155
    clock distribution          0.859 (49)             -              -           -   0.859
    unassigned                           -             -     0.010 (84)           -   0.010
    =========================  ===========  ============  =============  ==========  ======
    
    Registers take their unit from their names. Every other cell takes the unit of the nearest register through nets of at most 32 pins, clock nets left out, and a cell of the clock tree the unit of the registers below it, or clock distribution when they belong to several units. Cells that no register reaches so, such as port buffers on wide nets and ties, are unassigned. Clock tree means the clock gates and the tree's buffers, and registers include their clock pins. The banks' figures come from the Liberty view of fakeram7_64x256 with the simulated activity. The IR-drop analysis counts each bank at 3 mW instead, as the specification states.

Clock gating and operand isolation
----------------------------------

::

    Clock gating and operand isolation were measured on the netlist build/flow/results/asap7/prattle_mc/base/6_final.v (sha256 1b8b909bf3b9) against copies of it in which they are held open (scripts/open_enables.py). With the gates open, every gate passes each clock edge and each flip-flop behind it keeps its state through a hold path on its data input (a NOR2 and an AO21), selected by the gate's enable, so that the copy works as the design would without gating. With isolation open, every filter tap takes its sample in the pass's direction and every lane its operand. Each copy ran the testbench's full-load, half-load and idle runs, which passed, and its power was taken as for the design as built: TT, OpenSTA per instance, with extracted parasitics (build/flow/results/asap7/prattle_mc/base/6_final.spef). Nets that only the copies have carry no parasitics.
    
        netlist build/flow/results/asap7/prattle_mc/base/6_final.v, opened gates
        clock gates held open: 280, nested 166; flops given a hold path: 8181
        cells added: 16808, all named open_*; written build/analyses/netlists/gates.v
    
        netlist build/flow/results/asap7/prattle_mc/base/6_final.v, opened isolation
        isolation registers held open: 84 in 8 columns and lanes
        cells added: 132, all named open_*; written build/analyses/netlists/isolation.v
    
        netlist build/flow/results/asap7/prattle_mc/base/6_final.v, opened gates and isolation
        clock gates held open: 280, nested 166; flops given a hold path: 8181
        isolation registers held open: 84 in 8 columns and lanes
        cells added: 16940, all named open_*; written build/analyses/netlists/both.v
    
    Total power in mW, and what each measure saves against the copy without it, in mW and as a share of that copy's standard-cell power (the banks draw the same in every copy):
    
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    load       as built  gates open  isolation open  both open  gating saves    isolation saves  both save     
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    full load    35.150      59.175          35.399     59.425  24.026 (58.2%)     0.249 (1.4%)  24.275 (58.4%)
    half load    27.732      54.930          27.824     55.022  27.198 (73.4%)     0.091 (0.9%)  27.289 (73.5%)
    idle         20.155      50.589          20.155     50.589  30.434 (93.1%)     0.000 (0.0%)  30.434 (93.1%)
    =========  ========  ==========  ==============  =========  ==============  ===============  ==============
    
    By class at full load, in mW:
    
    ==============  ========  ==========  ==============  =========
    class           as built  gates open  isolation open  both open
    ==============  ========  ==========  ==============  =========
    clock tree         6.033      21.504           6.033     21.504
    registers          3.658      11.838           3.656     11.837
    logic              7.566       7.563           7.815      7.812
    banks             17.893      17.893          17.893     17.893
    added              0.000       0.377           0.002      0.378
    standard cells    17.256      41.282          17.506     41.531
    total             35.150      59.175          35.399     59.425
    ==============  ========  ==========  ==============  =========
    
    By class at half load, in mW:
    
    ==============  ========  ==========  ==============  =========
    class           as built  gates open  isolation open  both open
    ==============  ========  ==========  ==============  =========
    clock tree         3.966      21.504           3.966     21.504
    registers          2.006      11.485           2.006     11.485
    logic              3.869       3.867           3.960      3.958
    banks             17.891      17.891          17.891     17.891
    added              0.000       0.183           0.001      0.183
    standard cells     9.841      37.039           9.933     37.130
    total             27.732      54.930          27.824     55.022
    ==============  ========  ==========  ==============  =========
    
    By class at idle, in mW:
    
    ==============  ========  ==========  ==============  =========
    class           as built  gates open  isolation open  both open
    ==============  ========  ==========  ==============  =========
    clock tree         1.863      21.505           1.863     21.505
    registers          0.344      11.135           0.344     11.135
    logic              0.059       0.059           0.059      0.059
    banks             17.889      17.889          17.889     17.889
    added              0.000       0.001           0.000      0.001
    standard cells     2.266      32.700           2.266     32.700
    total             20.155      50.589          20.155     50.589
    ==============  ========  ==========  ==============  =========
    
    By unit at full load, in mW:
    
    =========================  ========  ==========  ==============  =========
    unit                       as built  gates open  isolation open  both open
    =========================  ========  ==========  ==============  =========
    command queue and address     0.557       3.991           0.557      3.991
    cache and banks              19.745      24.933          19.745     24.933
    aligner                       2.569       2.831           2.734      2.996
    filters                       7.612       9.595           7.695      9.679
    lanes                         3.299      12.606           3.299     12.606
    output                        0.345       2.158           0.345      2.158
    APB                           0.155       2.193           0.155      2.193
    clock distribution            0.859       0.859           0.859      0.859
    unassigned                    0.010       0.010           0.010      0.010
    =========================  ========  ==========  ==============  =========
    
    The added class holds the hold paths and isolation logic that only the copies have (gates open 16808 cells, isolation open 132 cells, both open 16940 cells). The open gates still toggle in the copies, and their power stays in the clock tree class.
