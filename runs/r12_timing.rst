r12 timing per mode and corner
==============================

``make analyses`` (target analyses-timing, ``scripts/timing_report.tcl``
and ``scripts/timing_tables.py``) on r12's final database and SPEF in the
clean clone at commit 28fa61e, one OpenROAD session per mode and corner.
The text below is what the scripts wrote into ``build/analyses/timing.txt``,
unchanged. It is the project's own reading; the sign-off run so12, with its
own extraction, read +2.7 ps of setup at SS and +4.2 ps of hold at FF, and
judges.

::

    OpenSTA in OpenROAD timed the database build/flow/results/asap7/prattle_mc/base/6_final.odb (sha256 6995423c712e) with its extracted parasitics (build/flow/results/asap7/prattle_mc/base/6_final.spef), one session for each mode and corner (scripts/timing_report.tcl), with clocks propagated and each mode's constraints read as in sign-off, derates and uncertainty included. Corners: SS, 0.63 V, 100 C; TT, 0.7 V, 25 C; FF, 0.77 V, 0 C.
    
    Slack in ps; total negative slack summed over endpoints; failing endpoints out of all timed:
    
    =====  ======  ======  =========  =======  ====  ========  =======  =========
    mode   corner  setup   setup TNS  failing  hold  hold TNS  failing  endpoints
    =====  ======  ======  =========  =======  ====  ========  =======  =========
    func   SS         2.7        0.0        0  26.6       0.0        0      18853
    func   TT       146.7        0.0        0  12.0       0.0        0      18853
    func   FF       209.9        0.0        0   4.2       0.0        0      18853
    shift  SS      5436.9        0.0        0  26.6       0.0        0      18853
    shift  TT      5599.3        0.0        0  12.0       0.0        0      18853
    shift  FF      5683.6        0.0        0   4.2       0.0        0      18853
    =====  ======  ======  =========  =======  ====  ========  =======  =========
    
    Clock tree at the registers, clock gates and banks left out: insertion is the mean latency of the registers' clock pins (midway between early and late), skew the spread of those latencies, in ps. The last column gives the range of the banks' latencies.
    
    =====  ======  ========  =========  =========  ==============  ====  ==============
    mode   corner  clock     registers  insertion  range           skew  banks         
    =====  ======  ========  =========  =========  ==============  ====  ==============
    func   SS      core_clk       8347      363.2  326.5 to 419.6  93.0  216.7 to 265.3
    func   SS          pclk         83      195.5  189.6 to 200.8  11.2               -
    func   TT      core_clk       8347      273.0  243.6 to 316.8  73.3  158.4 to 205.0
    func   TT          pclk         83      140.7  135.2 to 145.2  10.0               -
    func   FF      core_clk       8347      223.4  197.3 to 259.8  62.5  126.6 to 170.4
    func   FF          pclk         83      110.2  105.1 to 114.5   9.5               -
    shift  SS      core_clk       8347      363.2  326.5 to 419.6  93.0  216.7 to 265.3
    shift  SS          pclk         83      195.5  189.6 to 200.8  11.2               -
    shift  TT      core_clk       8347      273.0  243.6 to 316.8  73.3  158.4 to 205.0
    shift  TT          pclk         83      140.7  135.2 to 145.2  10.0               -
    shift  FF      core_clk       8347      223.4  197.3 to 259.8  62.5  126.6 to 170.4
    shift  FF          pclk         83      110.2  105.1 to 114.5   9.5               -
    =====  ======  ========  =========  =========  ==============  ====  ==============
    
    Port groups in func: worst setup and hold slack in ps of the paths from the group's inputs and to its outputs, each timed against its budget:
    
    ==================  =========================  ========  =======  ========  =======  ========  =======
    ports               budget                     SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
    ==================  =========================  ========  =======  ========  =======  ========  =======
    AXI read inputs     471.5 ps, 50% of core_clk      38.2     65.3     146.7     36.9     209.9     17.1
    AXI read outputs    471.5 ps, 50% of core_clk     218.2    108.5     283.5     73.3     316.3     51.7
    command inputs      377.2 ps, 40% of core_clk       2.7     57.5     165.1     30.5     249.4     15.6
    command outputs     377.2 ps, 40% of core_clk     306.6    189.3     385.4    126.5     428.5     88.2
    prediction inputs   377.2 ps, 40% of core_clk      74.0     60.2     208.2     42.2     281.8     32.1
    prediction outputs  377.2 ps, 40% of core_clk     308.2    112.0     385.8     74.1     429.0     51.1
    APB inputs          5000.0 ps, 50% of pclk       4598.1     45.7    4709.1     24.2    4771.8     10.1
    APB outputs         5000.0 ps, 50% of pclk       4804.5    101.9    4860.8     67.1    4892.5     47.2
    scan inputs         377.2 ps, 40% of core_clk     279.4     33.3     362.5     22.6     407.8     11.6
    scan outputs        377.2 ps, 40% of core_clk     257.4    100.5     343.0     67.2     387.5     46.7
    ==================  =========================  ========  =======  ========  =======  ========  =======
    
    Port groups in shift: worst setup and hold slack in ps of the paths from the group's inputs and to its outputs, each timed against its budget:
    
    ==================  ==========================  ========  =======  ========  =======  ========  =======
    ports               budget                      SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
    ==================  ==========================  ========  =======  ========  =======  ========  =======
    AXI read inputs     4000.0 ps, 40% of core_clk    5566.7     65.3    5675.2     36.9    5738.4     17.1
    AXI read outputs    4000.0 ps, 40% of core_clk    5746.7    108.5    5812.0     73.3    5844.8     51.7
    command inputs      4000.0 ps, 40% of core_clk    5436.9     57.5    5599.3     30.5    5683.6     15.6
    command outputs     4000.0 ps, 40% of core_clk    5740.8    189.3    5819.6    126.5    5862.7     88.2
    prediction inputs   4000.0 ps, 40% of core_clk    5508.2     60.2    5642.4     42.2    5716.0     32.1
    prediction outputs  4000.0 ps, 40% of core_clk    5742.4    112.0    5820.0     74.1    5863.2     51.1
    APB inputs          4000.0 ps, 40% of pclk        5598.1     45.7    5709.1     24.2    5771.8     10.1
    APB outputs         4000.0 ps, 40% of pclk        5804.5    101.9    5860.8     67.1    5892.5     47.2
    scan inputs         4000.0 ps, 40% of core_clk    5713.6     33.3    5796.7     22.6    5842.0     11.6
    scan outputs        4000.0 ps, 40% of core_clk    5691.6    100.5    5777.2     67.2    5821.7     46.7
    ==================  ==========================  ========  =======  ========  =======  ========  =======
    
    In shift, the test enables of the 280 clock gates were disconnected in each session before the constraints were read. OpenSTA passes no rising edge through a gate whose test enable is held at 1, which would leave every register behind a gate unclocked; in shift the test enable only opens the gate.
    
    The worst paths of each case stand beside its figures in MODE_CORNER.tsv.setup and .hold. These figures are the project's own reading; the sign-off command's slack check, with its own extraction, is the judge.
