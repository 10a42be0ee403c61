r12 static IR drop per rail
===========================

``make analyses`` (target analyses-ir, ``scripts/ir_drop.tcl``) on r12's
final database in the clean clone at commit 28fa61e, with the workload's
instance power and the bump plan of ``signoff/bumps.toml``. The text below
is what the script wrote into ``build/analyses/ir.txt``, unchanged. The
sign-off command's ir check on the same database read 0.94% on VDD and
1.03% on VSS (so12), with the kit's resistances; it is the judge.

::

    PDNSim in OpenROAD (analyze_power_grid, in scripts/ir_drop.tcl) solved the static drop of each rail of the database build/flow/results/asap7/prattle_mc/base/6_final.odb (sha256 6995423c712e) at TT, 0.7 V. The instance power is that of the workload's steady window in build/analyses/activity/real/workload.saif, with its extracted parasitics, read from build/flow/results/asap7/prattle_mc/base/6_final.spef. The six cache banks are counted at 3.0 mW each, as the specification states, in place of their Liberty power. Each rail is fed only at the bump plan's points in signoff/bumps.toml, on the M9 straps under each pad. M8 and M9 take the extraction rules' resistance through set_layer_rc (8.4e-3 and 8.9e-3), since the kit gives them none.
    
    ====  ==============  ==========  =========  ============  =========
    rail  bumps (points)  worst drop  of supply  average drop  power    
    ====  ==============  ==========  =========  ============  =========
    VDD         14 (108)     5.24 mV      0.75%       0.40 mV   35.30 mW
    VSS          11 (99)     5.53 mV      0.79%       0.37 mV   35.30 mW
    ====  ==============  ==========  =========  ============  =========
    
    The specification allows 2% of the supply on each rail. The maps of the drop on M1 are build/analyses/ir/VDD.png and build/analyses/ir/VSS.png, and each instance's voltage is in build/analyses/ir/NET.voltage.csv. This is the project's own analysis with OpenROAD's solver; the sign-off command's ir check, with the kit's resistances, is the judge.

The drop map of VDD on M1 (VSS is ``images/r12_ir_vss.png``). The worst
drop lies in the channel between the west bank column and the four banks
east of it, where the bank clock buffers sit:

.. image:: images/r12_ir_vdd.png
