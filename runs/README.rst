Runs
====

Each row is a run that decided something. Setup slack is at the slow corner
(slow_1p08V_125C) and hold at the fast one (fast_1p32V_m40C), with 5% OCV and
0.26 / 0.05 ns uncertainty. Placed runs use ideal clocks and placement
parasitics, so hold, overflow and DRC are not measured there (n/a). Routed
runs give the sign-off command's figures, with DRC as the router's count. Cells are standard cells after the stage named, without
fill or taps. A commit marked * is the flow of that commit with the
change the record describes, run from a working copy.

====  ============  =========  ==============  =========  =======  ======  =========  =====  ===========  ======  ===================================
run   level         RTL        stage reached   WNS (ns)   TNS      hold    overflow   DRC    cell area    cells   record
====  ============  =========  ==============  =========  =======  ======  =========  =====  ===========  ======  ===================================
S1    tda_chain     6fb0d6d    synthesis       n/a        n/a      n/a     n/a        n/a    480,000 um2  24,445  First synthesis
                                                                                             (DSP)
P1    tda_chain     21986c5    placement       +1.359     0        n/a     n/a        n/a    n/a          23,658  First synthesis
P2    tda_chain     21986c5    placement       +1.360     0        n/a     n/a        n/a    363,127 um2  22,204  First synthesis
P3    tarn_tda      e75286a    placement       +0.143     0        n/a     n/a        n/a    203,959 um2  11,257  First synthesis
G1    tda_chain     03b653e    stitch (gate)   n/a        n/a      n/a     n/a        n/a    n/a          n/a     Placement gate
E1    both          03b653e    synthesis       n/a        n/a      n/a     n/a        n/a    n/a          n/a     Idle power estimate
E2    both          05f63ec    synthesis       n/a        n/a      n/a     n/a        n/a    n/a          n/a     Idle power estimate
P4    tda_chain     deaa359    placement       +1.361     0        n/a     n/a        n/a    341,187 um2  21,331  Three filter columns
P5    tarn_tda      deaa359    placement       +0.891     0        n/a     n/a        n/a    198,379 um2  10,678  Three filter columns
T1    tda_chain     9794378    routed, GDS     +0.845     0        +0.015  0          0      391,114 um2  26,404  Routed partition
F1    both          9794378    routed (first)  -1.325     -2.003   -0.024  0          0      n/a          n/a     Routed top
T2    tarn_tda      9794378    routed, GDS     +0.241     0        +0.075  0          0      264,928 um2  16,371  Routed top
T3    tarn_tda      9794378    routed, GDS     +0.082     0        +0.088  0          0      n/a          n/a     Routed top
T4    tda_chain     9794378    ECO, GDS        +0.487     0        +0.061  0          0      396,165 um2  26,447  Budget revision and ECO stage
T5    tarn_tda      9794378    ECO, GDS        -0.053     -0.086   +0.055  0          0      n/a          n/a     Budget revision and ECO stage
T6    tarn_tda      9794378    ECO, GDS        +0.093     0        +0.052  0          0      276,810 um2  17,235  Budget revision and ECO stage
T7    tarn_tda      9794378    ECO, GDS        +0.168     0        +0.056  0          0      276,874 um2  17,245  Budget revision and ECO stage
F2    both          9794378    routed (T4/T7)  +0.168     0        +0.056  0          0      n/a          n/a     Budget revision and ECO stage
C1    tda_chain     d9db1fb    ECO, GDS        +0.461     0        +0.066  0          0      395,327 um2  26,314  Clean rebuilds and closure
C1    tarn_tda      d9db1fb    global route    -0.231     n/a      -1.757  0          n/a    n/a          n/a     Clean rebuilds and closure
C1b   tarn_tda      fb21e4b    ECO, GDS        +0.003     0        +0.072  0          0      278,855 um2  17,357  Clean rebuilds and closure
F3    both          fb21e4b    routed, flat    +0.003     0        +0.072  0          0      n/a          n/a     Clean rebuilds and closure
C2    both          fb21e4b    ECO, GDS        +0.003     0        +0.072  0          0      278,855 um2  17,357  Clean rebuilds and closure
R1    tarn_tda      287dbea    global route    -0.292     n/a      +0.064  0          n/a    n/a          n/a     Release 1.1 top rebuild
R2    tarn_tda      287dbea    global route    +0.170     n/a      +0.140  0          n/a    n/a          n/a     Release 1.1 top rebuild
R3    tarn_tda      287dbea    global route    -0.833     n/a      +0.059  0          n/a    n/a          n/a     Release 1.1 top rebuild
R4    tarn_tda      287dbea    ECO, GDS        +0.124     0        +0.074  0          0      n/a          n/a     Release 1.1 top rebuild
R5    tarn_tda      287dbea    ECO, GDS        +0.105     0        +0.076  0          0      n/a          n/a     Release 1.1 top rebuild
R6    tarn_tda      287dbea    ECO, GDS        +0.178     0        +0.079  0          0      n/a          n/a     Release 1.1 top rebuild
C3    both          7150ee1    ECO, GDS        +0.105     0        +0.076  0          0      284,280 um2  17,972  Release 1.1 top rebuild
R7    both          2ba0c38    ECO, GDS        +0.105     0        +0.076  0          0      284,280 um2  17,972  Release 1.2
R8    both          2c43561*   ECO, GDS        +0.232     0        +0.060  0          0      n/a          n/a     Release 1.2
R9    tda_chain     2c43561    ECO, GDS        +0.333     0        +0.039  0          0      399,337 um2  26,610  Release 1.2
R10   tarn_tda      2c43561*   ECO (stopped)   -0.824     n/a      -0.052  0          n/a    n/a          n/a     Release 1.2
C4    both          2c43561    ECO, GDS        +0.154     0        +0.023  0          0      289,705 um2  18,382  Release 1.2
X1    tda_chain     d0b478b    metal ECO       +0.335     0        +0.039  0          0      399,337 um2  26,610  Release 1.2
X2    tarn_tda      d0b478b    metal ECO       +0.159     0        +0.022  0          0      289,705 um2  18,382  Release 1.2
B1    both          2c43561    ECO, GDS        +0.154     0        +0.023  0          0      289,705 um2  18,382  Release 1.3
X3a   tarn_tda      8c09dab*   metal ECO       +0.138     0        +0.025  0          0      289,705 um2  18,382  Release 1.3
X3    tarn_tda      8c09dab    metal ECO       +0.147     0        +0.029  0          0      289,705 um2  18,382  Release 1.3
C5    both          8c09dab    metal ECO       +0.147     0        +0.029  0          0      289,705 um2  18,382  Release 1.3
K1    tda_chain     65f0737*   tree stage      +0.703     n/a      +0.032  n/a        n/a    n/a          n/a     Release 2.0
K2    tda_chain     65f0737*   tree stage      +0.810     n/a      +0.028  n/a        n/a    n/a          n/a     Release 2.0
K4    tda_chain     65f0737*   tree stage      +0.788     n/a      +0.053  n/a        n/a    n/a          n/a     Release 2.0
K5    tda_chain     65f0737*   tree stage      +0.798     n/a      +0.030  n/a        n/a    n/a          n/a     Release 2.0
D1    both          65f0737*   ECO, GDS        +0.303     0        +0.056  0          0      n/a          n/a     Release 2.0
C6    tda_chain     379fe98    ECO, GDS        +0.980     0        +0.042  0          0      381,002 um2  24,173  Release 2.0
C6    tarn_tda      379fe98    ECO, GDS        +0.135     0        +0.062  0          0      270,984 um2  16,302  Release 2.0
D2    tda_chain     3e53815    ECO, GDS        +0.653     0        +0.057  0          0      381,050 um2  24,235  Release 2.0
C7    tda_chain     3e53815    ECO, GDS        +0.653     0        +0.057  0          0      381,049 um2  24,235  Release 2.0
C7    tarn_tda      3e53815    ECO, GDS        +0.192     0        +0.076  0          0      272,175 um2  16,398  Release 2.0
X4    tda_chain     01b2396*   metal ECO       +0.657     0        +0.058  0          0      381,050 um2  24,235  Release 2.0
X5    tarn_tda      1e20ed6*   metal ECO       +0.199     0        +0.077  0          0      272,175 um2  16,398  Release 2.0
X6    tarn_tda      1e20ed6    metal ECO       +0.195     0        +0.077  0          0      272,175 um2  16,398  Release 2.0
M1a   tda_chain_1k  66389ed    global route    +0.225     0        -0.014  0          n/a    n/a          23,371  Derivative tarn_tda_1k
M1b   tda_chain_1k  66389ed*   global route    +0.100     0        +0.012  0          n/a    n/a          23,370  Derivative tarn_tda_1k
M1    tda_chain_1k  66389ed    ECO, GDS        +0.214     0        +0.054  0          0      378,008 um2  n/a     Derivative tarn_tda_1k
M1    tarn_tda_1k   66389ed    ECO, GDS        +0.389     0        +0.054  0          0      n/a          n/a     Derivative tarn_tda_1k
M2    tda_chain_1k  6e09920*   ECO, GDS        +0.224     0        +0.058  0          0      n/a          n/a     Derivative tarn_tda_1k
C8    tda_chain_1k  e40ae5b    ECO, GDS        +0.224     0        +0.057  0          0      378,560 um2  24,106  Derivative tarn_tda_1k
C8    tarn_tda_1k   e40ae5b    ECO, GDS        +0.317     0        +0.066  0          0      273,044 um2  16,388  Derivative tarn_tda_1k
X7    tda_chain_1k  e40ae5b    metal ECO       +0.223     0        +0.058  0          0      378,560 um2  24,106  Derivative tarn_tda_1k
Q1    tarn_tda      b2ec04d    placement       -1.786     n/a      n/a     n/a        n/a    n/a          20,808  Release 2.1
Q1    tarn_tda_1k   b2ec04d    placement       -1.983     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q2    tarn_tda      b2ec04d*   placement       -3.054     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q3    tarn_tda      b2ec04d*   placement       stopped    n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q4    tarn_tda      b2ec04d*   placement       -2.302     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q5    tarn_tda      b2ec04d*   placement       -2.371     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q6    tarn_tda      b2ec04d*   global place    -2.65      n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q7    tarn_tda      b2ec04d*   placement       -5.282     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q8    tarn_tda      b2ec04d*   placement       -8.566     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q9    tarn_tda      b2ec04d*   placement       -3.509     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q10   tarn_tda      b2ec04d*   placement       -3.044     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q11   tarn_tda      b2ec04d*   placement       -2.823     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q12   tarn_tda      b2ec04d*   placement       -6.068     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
Q13   tarn_tda      fb2e0f8    placement       +0.471     n/a      n/a     n/a        n/a    n/a          12,391  Release 2.1
C9    tarn_tda      eb1bdf9    GR, DR stopped  +0.160     n/a      +0.090  0          n/a    n/a          n/a     Release 2.1
C10   tda_chain_1k  eb1bdf9    ECO, GDS        +0.224     0        +0.057  0          0      378,560 um2  24,106  Release 2.1
C10   tarn_tda_1k   eb1bdf9    ECO, GDS        +0.073     0        +0.075  0          0      289,874 um2  17,744  Release 2.1
C11   tarn_tda      ec0c5b4    global route    +0.096     n/a      +0.135  0          n/a    n/a          n/a     Release 2.1
C12   tarn_tda_1k   57ded22    ECO, GDS        -0.169     -0.578   n/a     0          n/a    n/a          n/a     Release 2.1
V1    tarn_tda      31dd2c3    placement       -1.874     n/a      n/a     n/a        n/a    324,979 um2  22,292  Release 2.1
V2    tarn_tda_1k   2c8da6b    global route    n/a        n/a      n/a     yes        n/a    n/a          18,148  Release 2.1
V3    tarn_tda_1k   4e99a86    global route    n/a        n/a      n/a     yes        n/a    288,840 um2  18,553  Release 2.1
V4    tarn_tda_1k   c317917    placement       -4.454     n/a      n/a     n/a        n/a    251,710 um2  15,527  Release 2.1
V5    tarn_tda_1k   144afb7    global route    -0.976     n/a      n/a     0          n/a    277,471 um2  17,698  Release 2.1
V6    tarn_tda_1k   d28ecd8    global route    -0.513     n/a      n/a     0          n/a    275,976 um2  17,474  Release 2.1
V7    tarn_tda_1k   1ce4a7c    global route    -1.307     n/a      +0.144  0          n/a    269,745 um2  16,841  Release 2.1
C13   tarn_tda      7add296    DR stopped      -1.384     n/a      -0.957  0          6,176  n/a          n/a     Release 2.1
C14   tarn_tda_1k   7add296    DR stopped      -0.311     n/a      +0.138  0          3,961  n/a          n/a     Release 2.1
V8    tarn_tda_1k   77f6465*   DR stopped      -5.088     n/a      -1.493  0          19689  n/a          n/a     Release 2.1
C15   tarn_tda      54e9841    GR failed       -8.556     n/a      -3.105  0          n/a    n/a          n/a     Release 2.1
C16   tarn_tda_1k   54e9841    GR stopped      -3.164     n/a      -1.190  0          n/a    n/a          n/a     Release 2.1
C17   tarn_tda      9789dd2    ECO, GDS        -1.345     -23.457  +0.028  0          0      365,350 um2  n/a     Release 2.1
V9    tarn_tda      54e9841*   global route    -3.214     n/a      -2.216  0          n/a    n/a          n/a     Release 2.1
V10   tarn_tda      7add296*   global route    -0.85      n/a      -0.27   0          n/a    n/a          n/a     Release 2.1
V11   tarn_tda      54e9841*   global route    -9.81      n/a      -2.75   0          n/a    n/a          n/a     Release 2.1
C18   tarn_tda_1k   5629504    GR stopped      -12.270    n/a      -1.158  0          n/a    n/a          n/a     Release 2.1
C19   tarn_tda_1k   cc61292    DR stopped      -8.485     n/a      +0.073  0          n/a    n/a          n/a     Release 2.1
V12   tarn_tda_1k   cc61292*   global route    -0.491     n/a      +0.140  0          n/a    n/a          n/a     Release 2.1
V13   tarn_tda_1k   cc61292*   global route    -0.571     n/a      +0.120  0          n/a    n/a          n/a     Release 2.1
V14   tarn_tda      9789dd2*   timing ECO      -0.605     n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
C20   tarn_tda_1k   6e9987b    DR unfinished   n/a        n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
V15   tarn_tda      c47d60f    GR stopped      -2.549     n/a      -0.352  0          n/a    n/a          n/a     Release 2.1
V16   tarn_tda      c47d60f*   GR stopped      -2.690     n/a      -1.572  0          n/a    n/a          n/a     Release 2.1
V17   tarn_tda      e6a8575*   global route    -0.941     n/a      -0.402  0          n/a    n/a          n/a     Release 2.1
V18   tarn_tda      e6a8575*   global route    -0.561     n/a      -0.273  0          n/a    n/a          n/a     Release 2.1
V19   tarn_tda      e6a8575    global route    -1.043     n/a      -0.318  0          n/a    n/a          n/a     Release 2.1
V20   tarn_tda      e6a8575*   global route    -0.693     n/a      +0.112  0          n/a    n/a          n/a     Release 2.1
V21   tarn_tda_1k   e6a8575*   global route    -0.880     n/a      -0.327  0          n/a    n/a          n/a     Release 2.1
V22   tarn_tda      e6a8575*   global route    -0.688     n/a      -0.251  0          n/a    n/a          n/a     Release 2.1
C21   tarn_tda      328f8c2    tree stopped    -0.961     n/a      -0.461  n/a        n/a    n/a          n/a     Release 2.1
C22   tarn_tda_1k   328f8c2    GR stopped      -4.057     n/a      -3.633  n/a        n/a    n/a          n/a     Release 2.1
C23   tarn_tda      2bc54ed    tree stopped    -0.961     n/a      -0.459  n/a        n/a    n/a          n/a     Release 2.1
C24   tarn_tda_1k   2bc54ed    GR stopped      -3.741     n/a      -1.606  n/a        n/a    n/a          n/a     Release 2.1
C25   tarn_tda      1f0efa8    tree stopped    n/a        n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
C26   tarn_tda_1k   1f0efa8    tree stopped    n/a        n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
C27   tarn_tda      112a873    tree stopped    n/a        n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
C28   tarn_tda_1k   112a873    tree stopped    n/a        n/a      n/a     n/a        n/a    n/a          n/a     Release 2.1
C29   tarn_tda      f6f3782    tree stopped    -12.656    n/a      -6.711  n/a        n/a    n/a          n/a     Release 2.1
V23   tarn_tda      f6f3782*   global route    -1.489     n/a      -0.395  0          n/a    n/a          n/a     Release 2.1
V24   tarn_tda      f6f3782*   tree stage      -9.024     n/a      -3.656  n/a        n/a    n/a          n/a     Release 2.1
V25   tarn_tda      d93031a    GR failed       -0.400     n/a      -0.532  n/a        n/a    n/a          n/a     Release 2.1
V26   tarn_tda_1k   d93031a    global route    -3.678     n/a      -1.769  0          n/a    n/a          n/a     Release 2.1
C30   tarn_tda_1k   f6f3782    tree stopped    -3.200     n/a      -2.971  n/a        n/a    n/a          n/a     Release 2.1
====  ============  =========  ==============  =========  =======  ======  =========  =====  ===========  ======  ===================================

Records
-------

- First synthesis and placement: S1, P1, P2, P3
- Placement gate: G1
- Idle power estimate: E1, E2
- Three filter columns: P4, P5
- Routed partition: T1
- Partition sign-off run: T1 (full run)
- Routed top: F1, T2, T3
- Budget revision and ECO stage: T4 to T7, F2
- Register comparison with the RTL: T4 (rtl check before and after the change of d9db1fb)
- Unit sizes and idle power by unit: T4, T7
- Clean rebuilds and closure: C1, C1b, C2
- Release 1.2: R7 to R10, C4, X1 and X2 (metal-only ECO trials)
- Release 1.1 top rebuild: R1 to R6, C3
- Release 1.3: B1 (release 1.2 rebuilt), X3a and X3 (the patch on C4's database), C5
- Release 2.0: K1 to K5 (tree-stage trials from C5's placed partition), D1, C6, D2, C7, X4 to X6 (metal-only trials on C7's databases)
- Clock crossings: C5 (before release 2.0)
- Derivative tarn_tda_1k: M1a and M1b (SRAM position), M1, M2 (input port diodes), C8, X7 (metal-only trial on C8's partition)
- Release 2.1: Q1 to Q13 (the correlator's divider, from the routed partition of release 2.0's inputs), C9 (stopped) and C10 (both parts without the residues), C11 and C12 (the first residue unit, stopped at the end of their session), V1 to V8 (the exact residue unit, each build stopped once it was read), C13 and C14 (the release, stopped in detailed routing), C15 to C20 and V9 to V14 (the layout of the final RTL), V15 to V26, C21 to C30 (the residue unit's triple a cycle after W2, and the top's gated branches evened out)

The routed pictures come from the final databases of C7 through ``make
pictures`` (``SPARES=1``, each spare cluster a red square). ``flow/common/picture.tcl`` writes the database out as DEF and
LEF, and ``flow/common/picture.py`` draws it in KLayout. Standard cells are
grey and fill and decap cells are left out, so the dark gaps between the cells
show the placement density. Signal wiring is drawn in dark blue underneath the
cells, and the power grid is not drawn. Every macro is outlined in yellow with
its instance name. At the top the four partitions are drawn as the abstract
that the top's flow read, so only their outlines and names show. The placed
pictures (``*_placed.png``, P4 and P5) are older and show the databases as the
OpenROAD viewer draws them, power grid included.

``signoff.csv`` holds the figures of the last whole sign-off run of each level
of the signed-off parts (``--record``): C7 for release 2.0, C8 for the
derivative. C10's figures, a whole run of release 2.1's top RTL without the
residues, are in the record of Release 2.1 and not in the file.

