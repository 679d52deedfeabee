Runs
====

Each run used the commit below and started from the checkpoint named.

==============================================  ================================================  ================================================
run                                             commit                                            started from
==============================================  ================================================  ================================================
bank-synth-1, bank-place-3                      RTL e630194, flow e5cb487                         synthesis
top-synth-2, top-place-3, top-groute-2          RTL e630194, flow e5cb487                         synthesis
top-place-4, top-groute-3                       RTL e630194, flow adea21d                         synthesis
top-function-1                                  e630194                                           RTL
bank-backend-3, bank-signoff-1                  RTL 7468619 (RTL freeze), flow bb62334            synthesis
bank-signoff-2                                  configuration 72823e4                             bank-backend-3's layout
top-function-2                                  7468619                                           RTL
top-backend-3                                   flow a162a04                                      synthesis, on bank-backend-3's views
bank-backend-4                                  flow a162a04, eco stage of 72823e4                synthesis
bank-backend-2, top-backend-1, -2               working copies between b95234f and a162a04        synthesis
earlier runs                                    working copies between the first RTL and their    synthesis
                                                commits
bank-backend-5, top-backend-4, -5               working copies between 2ded7f1 and 0a6aaeb, on a  synthesis
                                                machine since replaced (figures from their logs
                                                only)
bank-backend-6                                  0a6aaeb                                           synthesis
bank-backend-7, bank-signoff-3                  7873ca5                                           synthesis
top-backend-6, top-signoff-2                    0d2d001                                           synthesis, on bank-backend-7's views
top-backend-7                                   d804830                                           synthesis, on bank-backend-7's views
top-backend-8                                   f11af8f (eco stage only)                          top-backend-7's detailed route
bank-backend-8                                  working copy of f11af8f with the scan_out port    synthesis
                                                buffers set
top-signoff-3                                   configuration f11af8f, --record                   top-backend-6's layout
top-backend-9                                   fa94aaf (eco stage only)                          top-backend-7's detailed route
bank-backend-9                                  working copy of fa94aaf with the scan_out port    synthesis
                                                buffers set
top-function-3, top-backend-10's first attempt  c45ba60                                           RTL; synthesis
top-function-4                                  a11da55                                           RTL
top-backend-10                                  a11da55, eco stage of ca527ce                     synthesis, on bank-backend-7's views
top-backend-11                                  5b6241a                                           top-backend-10's detailed route
top-backend-12                                  6e9217a (reroute stage)                           top-backend-11's eco checkpoint
top-backend-13, top-signoff-4                   a3312ef                                           synthesis, on bank-backend-7's views
top-backend-14, top-signoff-5, -6               b6158e5                                           top-backend-13's reroute stage
bank-backend-10                                 7ac789f (ports and final stages)                  bank-backend-7's eco database
bank-signoff-4                                  configuration 083f154                             bank-backend-10
top-backend-15                                  7ac789f (trim, swap and final stages)             top-backend-14's retouch database, on bank-
                                                                                                  backend-7's views
top-signoff-7, -8                               configuration 083f154                             top-backend-15
top-backend-16                                  083f154                                           synthesis, on bank-backend-10's views
top-backend-17                                  5e51a8f (reroute stage, stopped in its route)     top-backend-16's eco database
top-function-5                                  0bb1d50                                           RTL
top-backend-18                                  ed66c59                                           synthesis, on bank-backend-10's views (stopped
                                                                                                  after placement)
top-backend-19                                  576e7de                                           synthesis, on bank-backend-10's views (stopped
                                                                                                  in the tree stage)
top-backend-20                                  667e1b6                                           synthesis, on bank-backend-10's views (stopped
                                                                                                  in detailed route)
top-backend-21                                  a954603                                           top-backend-20's placement, on bank-backend-10's
                                                                                                  views
top-signoff-9                                   configuration c402e23, --only power,ir            top-backend-15
top-backend-22                                  3c91cb0 (swap and final stages)                   top-backend-21's trim database
top-backend-23                                  3d0aff8 (swap stage, stopped)                     top-backend-21's trim database
top-signoff-10                                  configuration a954603 without the levels row,     top-backend-21
                                                --record
top-signoff-11                                  configuration 3c91cb0, --only                     top-backend-22
                                                slack,electrical,clocks
top-signoff-12                                  configuration 3d0aff8 without the levels row,     top-backend-22
                                                --record
bank-signoff-5                                  configuration a954603, --record                   bank-backend-10 (its GDS streamed again)
final-bench-1                                   65f7b05, with rtl/ copied to build/final/rtl      RTL
final-synth-1                                   d6953c4 (eco/rtl.patch, make final-rtl)           final RTL, the flow's synthesis script run by
                                                                                                  hand
final-bench-2                                   94bdc25 (make final-bench, eco/rtl.patch)         final RTL
final-bank-1                                    055955a                                           final RTL (make final-rtl), on the base bank's
                                                                                                  grid checkpoint (bank-backend-7)
final-bank-2                                    ad8ee98                                           final RTL, on the base bank's grid checkpoint
final-bank-3                                    c32ac49 (clock tree stage on)                     final-bank-2's placement
final-bank-4                                    c1bb225 (clock tree stage on)                     final-bank-2's placement
final-bank-5                                    5c35d31 (clock tree stage on)                     final-bank-2's placement
final-bank-4, rebuilt                           ebf611c (clock tree stage on)                     final-bank-2's placement
final-signoff-1                                 configuration ebf611c (--early)                   final-bank-2's placement
final-signoff-2                                 configuration 5d97104 (--only frozen)             final-bank-4's global route
final-bank-6                                    89e8789 (clock tree stage on)                     final-bank-2's placement
final-bench-3                                   7da2319 (make final-bench)                        final RTL
final-synth-2                                   7da2319 (make final-bank-synth)                   final RTL
final-bank-7                                    7da2319                                           final RTL, on a base grid checkpoint built from
                                                                                                  the same commit in the run's own folder
final-bank-8                                    2430816 (clock tree stage on)                     final-bank-7's placement
final-bank-9                                    4a60050 (clock tree stage on)                     final-bank-7's placement
final-bank-10                                   0602342 (repair stage on)                         final-bank-9's tree
bank-backend-11                                 6e65a55 (make bank in a fresh clone, empty build  synthesis
                                                folder)
bank-signoff-6                                  configuration 6e65a55                             bank-backend-11
top-backend-24                                  6e65a55 up to the trim stage, the swap and tune   synthesis, on bank-backend-11's views
                                                stages of 95e93bd, the wires and final stages of
                                                a865863, in the same clone and build folder
                                                (earlier attempts of f7616e4, 3aac6bb and
                                                95e93bd failed)
top-backend-24, second run of swap to final     dff355a, in the same clone and folder             top-backend-24's trim stage
top-signoff-13                                  configuration dff355a, --record                   top-backend-24 (second run)
top-backend-25                                  49f3c43 (wires stage of f620b06), in a second     top-backend-24's tune stage
                                                clone on a copy of top-backend-24's folder
top-signoff-14                                  configuration 29ad56d, --record                   top-backend-25
top-backend-26                                  ff70ae1 (grid stage on), in a third clone on a    top-backend-25's repeat stage
                                                copy of top-backend-25's folder
top-backend-27                                  0ae2bb4 (skew stage on), in a fourth clone on a   top-backend-25's grid stage
                                                copy of top-backend-25's folder
top-signoff-15                                  configuration 0ae2bb4, --record                   top-backend-27
bank-backend-12, top-backend-28,                478f743 (one make signoff in a fresh clone,       synthesis
bank-signoff-7, top-signoff-16 and the own      build folder empty and linked under /var/cache)
checks
final-bank-10, eco stage                        478f743, then working copies up to 83e00e1        final-bank-10's detailed route
final-top-1 (trial, stopped in its route)       working copy of the final top's eco stage before  top-backend-27's final database
                                                c47dd45 (without the twin-aware net pins), run
                                                by hand on views written from final-bank-10's
                                                detailed route
final-bank-11                                   b2258c2 (route_global stage on)                   final-bank-10's repair stage
final-bank-12, final-bank-signoff-1             12b25fa (route_global stage on)                   final-bank-11's repair stage
final-bank-13, final-bank-signoff-2             working copy of aff4bcc's cts stage, eco stage    final-bank-12's place stage
                                                of 12b25fa
final-bank-14, final-bank-signoff-3 and -4      aff4bcc (eco stage on); sign-off configuration    final-bank-13's detailed route
                                                of aff4bcc, --record, base build of record as
                                                the frozen start
final-top-2, -3                                 working copies between 12b25fa and aff4bcc, on    top-backend-28's final database
                                                final-bank-12's views
final-top-4 (by hand)                           working copy of aff4bcc's eco stage, in a probe   top-backend-28's final database
                                                folder
final-top-5, final-top-signoff-1 and -2         aff4bcc (eco), then the retime and touch stages   top-backend-28's final database, on
                                                of bbff7d5                                        final-bank-14's views
bank-backend-13, final-bank-15                  702da49 (make bank and make final-bank side by    synthesis
                                                side in a fresh clone on a new machine)
bank-signoff-8, final-bank-signoff-5            configuration b2da864, --record                   bank-backend-13, final-bank-15
top-backend-29                                  7112d62 (make top on the RTL with the kept        synthesis, on bank-backend-13's views
                                                START, stopped in its repair stage)
top-backend-30                                  702da49 up to the skew stage (not reached), in    synthesis of the APB block before the kept
                                                a clone of its own                                START, on bank-backend-13's views
top-function-6                                  077abb4                                           RTL
top-function-7                                  077abb4 with the APB block of 702da49             RTL
top-backend-31                                  bc5fae3 in top-backend-30's clone and folder      top-backend-30's eco database (its earlier
                                                (the old netlist's stages from the reroute        stages repeat by content)
                                                stage, then handshake, final and GDS)
top-signoff-17                                  configuration 3b55df5, --record                   top-backend-31, bank-signoff-8's verdict
final-function-1                                a8be059 (4 threads)                               final RTL
final-top-6                                     3b55df5, make final-top (stopped in its eco       top-backend-31's final database, on
                                                stage's route, no database written)               final-bank-15's views
top-function-8                                  909df68 with the APB block of 0c1b0f6             RTL
top-function-9                                  909df68                                           RTL
top-backend-32                                  2a8ccdc in top-backend-31's folder (the start     top-backend-31's skew database (its earlier
                                                wait stage in place of the handshake stage,       stages repeat by content)
                                                then final and GDS)
top-signoff-18                                  configuration 2a8ccdc, --record                   top-backend-32, bank-signoff-8's verdict
bank-signoff-9, final-bank-signoff-6            configuration 2a8ccdc, --record                   bank-backend-13, final-bank-15
top-signoff-19                                  configuration 2a8ccdc, --record                   top-backend-32, bank-signoff-9's verdict
final-top-7                                     2a8ccdc, make final-top (failed in its eco        top-backend-32's final database, on
                                                stage's route)                                    final-bank-15's views
final-top-8                                     working copy of 9c35aeb with cells moved at the   top-backend-32's final database, on
                                                markers, make final-top (stopped in its eco       final-bank-15's views
                                                stage's first marker round)
final-top-9                                     9c35aeb, make final-top (failed in its eco        top-backend-32's final database, on
                                                stage's route with 59 markers)                    final-bank-15's views
bank-backend-14, top-backend-33                 f70fa47 (make bank, then make top, in a fresh     synthesis
                                                clone on a new machine, build folder empty and
                                                linked under /var/cache)
final-bank-16                                   f70fa47 (make final-bank in the same clone and    final RTL, on bank-backend-14's grid
                                                folder, beside the two above)                     checkpoint
bank-signoff-10, final-bank-signoff-7           configuration f70fa47                             bank-backend-14, final-bank-16
top-signoff-20                                  configuration f70fa47                             top-backend-33, bank-signoff-10's verdict
final-top-10                                    b253dbc, make final-top                           top-backend-33's final database, on
                                                                                                  final-bank-16's views
final-top-signoff-3                             configuration b253dbc, --record                   final-top-10, final-bank-signoff-7's verdict
probe-old-apb                                   configuration b253dbc with the database set to    top-backend-33's skew database (APB block
                                                top-backend-33's skew stage, --only gatesim       before the kept START), final bank RTL
==============================================  ================================================  ================================================

Every figure below is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs'
typical-only views and 25 ps setup uncertainty, from the flow's own timing
reports. Placement-stage timing uses ideal clocks and estimated wires, and
every figure that rests on the fakeram views is an estimate. The eco row
of top-backend-8 is its balanced database before the repair, because the
stage stopped in its route; its DRC column is the router's last count.
top-backend-9's eco row is its balanced database before the second repair,
its DRC column the count when the stage was killed. top-backend-10's eco
row is its freshly routed and balanced database before the second repair,
after which the stage crashed. top-backend-11's eco row is the stage's
own report after the fresh route; its reroute stage had not finished.
top-backend-12's reroute row has only the router's count when it was
stopped, top-backend-16's the count at which both its incremental route
and its full reroute stalled, and top-backend-17's the count when it was
stopped. top-backend-13's final
row is its reroute stage's database, which the final stage only fills.
final-bank-10's droute row is its third run of the stage (commit
fd4e74f), which routed to 0 violations in seven passes; the first stopped
at 17 after six passes and the second was ended by the machine's memory
limit. top-backend-24's final row is the second run of
its last stages. top-backend-25's repeat stage reads the SDC after the
extraction, as sign-off does, and its final stage before it, so the
final row's hold figure counts the input budgets from another reference
register; sign-off read +8.0 ps (top-signoff-14).

=================  =========  ==========  ========  ============  ======  ========  =====  ==============
run                level      stage       WNS (ps)  TNS (ps)      hold    overflow  DRC    area (um2)
=================  =========  ==========  ========  ============  ======  ========  =====  ==============
bank-synth-1       gemv_bank  synthesis   n/a       n/a           n/a     n/a       n/a    9,880 (31,216
                                                                                           cells)
bank-place-1       gemv_bank  gplace      -96.7     -28,072       n/a     n/a       n/a    10,008
bank-place-2       gemv_bank  place       -1.1      -1.5          n/a     n/a       n/a    10,604
bank-place-3       gemv_bank  place       0.0       0.0           n/a     n/a       n/a    10,604
top-synth-1        gemv_top   synthesis   n/a       n/a           n/a     n/a       n/a    6,191 (28,340
                                                                                           cells)
top-place-1        gemv_top   place       -614.5    -4,666        n/a     n/a       n/a    100,545
top-place-2        gemv_top   place       -263.9    -1,992        n/a     n/a       n/a    100,545
top-groute-1       gemv_top   groute      -189.0    -16,345       n/a     0         n/a    100,545
top-synth-2        gemv_top   synthesis   n/a       n/a           n/a     n/a       n/a    5,599 (22,182
                                                                                           cells)
top-place-3        gemv_top   place       -99.3     -2,325        n/a     n/a       n/a    100,805
top-groute-2       gemv_top   groute      -190.2    -15,449       n/a     0         n/a    100,805
top-place-4        gemv_top   place       0.0       0.0           n/a     n/a       n/a    100,846
top-groute-3       gemv_top   groute      -154.9    -17,306       n/a     0         n/a    100,846
bank-backend-1     gemv_bank  final       -8.8      -30.3         -3.4    0         8      10,753
bank-backend-2     gemv_bank  droute      -1.5      -2.9          -8.6    0         0      n/a
bank-backend-3     gemv_bank  eco         +2.4      0             +11.7   0         0      11,000
top-backend-1      gemv_top   groute      -654      n/a           n/a     0         n/a    n/a
top-backend-2      gemv_top   groute      -49.8     -1,230        +0.6    0         n/a    n/a
bank-backend-4     gemv_bank  droute      -16.8     -82           +10.0   0         47     n/a
top-backend-3      gemv_top   groute      -445.5    -43,064       -18.5   0         n/a    n/a
top-backend-3      gemv_top   final       -133.2    -22,815       -23.5   0         3      n/a
top-backend-4      gemv_top   groute      -135.6    n/a           n/a     0         n/a    n/a
bank-backend-5     gemv_bank  eco         n/a       n/a           n/a     0         39     n/a
bank-backend-6     gemv_bank  eco         +2.4      0             +11.7   0         0      11,000
bank-backend-7     gemv_bank  eco         +2.4      0             +11.7   0         0      11,000
top-backend-6      gemv_top   groute      -135.6    -889          +7.2    0         n/a    n/a
top-backend-6      gemv_top   final       -71.0     -128          -27.5   0         0      n/a
top-backend-7      gemv_top   groute      -63.9     -1,168        -1.2    0         n/a    n/a
top-backend-7      gemv_top   droute      -67.9     -1,337        -12.8   0         0      n/a
bank-backend-8     gemv_bank  eco         n/a       n/a           n/a     0         47     n/a
top-backend-8      gemv_top   eco         -58.3     -1,094        -17.7   0         1,820  n/a
top-backend-9      gemv_top   eco         -82.0     -1,116        -16.6   0         583    n/a
bank-backend-9     gemv_bank  eco         n/a       n/a           n/a     0         47     n/a
top-backend-10     gemv_top   groute      -45.2     -528          -7.3    0         n/a    n/a
top-backend-10     gemv_top   droute      -41.1     -469          -13.7   0         0      n/a
top-backend-10     gemv_top   eco         -54.1     -714          -29.2   0         0      n/a
top-backend-11     gemv_top   eco         -71.9     -981          -24.8   0         0      n/a
top-backend-12     gemv_top   reroute     n/a       n/a           n/a     0         860    n/a
top-backend-13     gemv_top   groute      -92.5     -283          +7.5    0         n/a    n/a
top-backend-13     gemv_top   droute      -29.7     -322          -4.6    0         0      n/a
top-backend-13     gemv_top   eco         -77.9     -1,187        -19.7   0         0      n/a
top-backend-13     gemv_top   final       -42.8     -904          -24.9   0         0      101,347
top-backend-14     gemv_top   final       -20.4     -76           +8.1    0         0      n/a
bank-backend-10    gemv_bank  final       +2.4      0             +11.7   0         0      n/a
top-backend-15     gemv_top   trim        -0.3      -0.3          +3.6    0         0      n/a
top-backend-15     gemv_top   final       +5.4      0             +3.6    0         0      n/a
top-backend-16     gemv_top   groute      -18.9     n/a           +3.9    0         n/a    n/a
top-backend-16     gemv_top   droute      -51.1     -92           -4.3    0         0      n/a
top-backend-16     gemv_top   eco         -70.5     -682          -37.9   0         0      n/a
top-backend-16     gemv_top   reroute     n/a       n/a           n/a     0         252    n/a
top-backend-17     gemv_top   reroute     n/a       n/a           n/a     0         377    n/a
final-synth-1      gemv_bank  synthesis   n/a       n/a           n/a     n/a       n/a    11,336 (41,489
                                                                                           cells)
final-bank-1       gemv_bank  place       -208.5    -132,935      n/a     n/a       n/a    12,479
final-bank-1       gemv_bank  cts         -265.3    -162,993      -54.6   n/a       n/a    12,550
final-bank-2       gemv_bank  place       -76.6     -7,254        n/a     n/a       n/a    12,441
final-bank-2       gemv_bank  cts         -109.5    -19,816       -53.0   n/a       n/a    12,509
final-bank-3       gemv_bank  groute      -63.2     -5,577        -37.1   0         n/a    13,173
final-bank-4       gemv_bank  groute      -55.8     -2,895        -23.7   0         n/a    13,105
final-bank-5       gemv_bank  groute      -159.1    -25,028       -20.4   0         n/a    13,207
final-bank-6       gemv_bank  groute      -62.2     -3,444        -11.7   0         n/a    13,090
final-synth-2      gemv_bank  synthesis   n/a       n/a           n/a     n/a       n/a    11,740 (44,854
                                                                                           cells)
final-bank-7       gemv_bank  place       0.0       0             n/a     n/a       n/a    12,519
final-bank-7       gemv_bank  groute      -11.2     -43           -1.9    0         n/a    13,111
final-bank-8       gemv_bank  cts         -31.1     -2,641        -55.9   n/a       n/a    12,590
final-bank-8       gemv_bank  groute      -9.4      -62           +1.0    0         n/a    13,105
final-bank-9       gemv_bank  cts         -38.8     -2,490        -54.0   n/a       n/a    12,590
final-bank-9       gemv_bank  groute      -14.8     -50           +6.4    0         n/a    13,101
final-bank-10      gemv_bank  groute      +1.2      0             +7.4    0         n/a    13,101
final-bank-10      gemv_bank  droute      -1.4      -1.4          +9.2    0         0      13,101
top-backend-24     gemv_top   final       +5.1      0             +8.0    n/a       0      4,778
top-backend-25     gemv_top   repeat      +6.4      0             +8.0    n/a       0      n/a
top-backend-25     gemv_top   final       +6.3      0             -7.8    n/a       0      4,774
top-backend-26     gemv_top   grid        -8.5      -26.3         +1.3    n/a       0      n/a
top-backend-27     gemv_top   skew        +6.3      0             +8.0    n/a       0      n/a
top-backend-28     gemv_top   skew        +6.3      0             +8.0    n/a       0      n/a
final-bank-11      gemv_bank  groute      +1.2      0             +7.4    0         n/a    n/a
final-bank-11      gemv_bank  droute      +2.4      0             +9.8    0         0      n/a
final-bank-12      gemv_bank  groute      +1.2      0             +7.9    0         n/a    n/a
final-bank-12      gemv_bank  droute      +3.7      0             +5.8    0         0      n/a
final-bank-12      gemv_bank  final       +7.1      0             +7.9    0         0      13,099
final-bank-13      gemv_bank  cts         -38.8     -2,305        -54.0   n/a       n/a    n/a
final-bank-13      gemv_bank  groute      -0.8      -0.8          +11.7   0         n/a    n/a
final-bank-13      gemv_bank  droute      +5.3      0             +9.0    0         0      n/a
final-bank-14      gemv_bank  final       +7.0      0             +9.0    0         0      13,096
final-top-5        gemv_top   eco         -7.9      -18.4         -0.7    n/a       0      n/a
final-top-5        gemv_top   retime      +2.8      0             -0.2    n/a       0      n/a
top-backend-31     gemv_top   skew        +6.3      0             +8.0    n/a       0      n/a
top-backend-31     gemv_top   handshake   +6.4      0             +8.0    n/a       0      n/a
top-backend-32     gemv_top   start_wait  +6.4      0             +8.0    n/a       0      n/a
bank-backend-14    gemv_bank  final       +2.4      0             +11.7   n/a       0      n/a
final-bank-16      gemv_bank  final       +7.0      0             +9.0    n/a       0      n/a
top-backend-33     gemv_top   start_wait  +6.4      0             +8.0    n/a       0      n/a
final-top-10       gemv_top   eco         -13.7     -50.4         -0.8    n/a       0      n/a
final-top-10       gemv_top   retime      +4.2      0             -0.5    n/a       0      n/a
=================  =========  ==========  ========  ============  ======  ========  =====  ==============

The function runs of `signoff` are recorded in the same way:

====================  ===============================================  ==========================================
run                   checks                                           result
====================  ===============================================  ==========================================
top-function-1        lock, design, bench, coverage, mutants (top)     all pass; codes_per_cycle 256,
                                                                       stream_codes_per_cycle 227.2, latency 21,
                                                                       lines 99.5%, branches 98.9%, mutants
                                                                       28/30 and 17/20
bank-early-1          --early on bank-place-3's database (bank)        lock, placement (taps), exceptions,
                                                                       constrained and sdc pass in both modes
                                                                       at SS, TT and FF
top-early-1           --early on top-place-4's database (top)          the same checks pass; the bank's paths
                                                                       are not judged, having no per-corner
                                                                       Liberty view yet
top-function-2        lock, design, bench, coverage, mutants (both)    all pass; mutants 29/30 and 17/20 (top),
                                                                       30/30 and 19/20 (bank)
bank-signoff-1        every check on bank-backend-3 (bank)             FAIL, 25 pass; structure (two stale
                                                                       allowances) and electrical (scan_out
                                                                       without port buffers)
bank-signoff-2        every check on bank-backend-3 (bank)             OPEN, 26 pass; electrical port_buffers
                                                                       on the pending list
top-signoff-1         every check on top-backend-3 (top)               fails structure, electrical, slack,
                                                                       clocks and routing (see the top
                                                                       back-end record)
bank-signoff-3        every check on bank-backend-7 (bank)             OPEN, 27 pass; electrical port_buffers
                                                                       on the pending list
top-signoff-2         every check on top-backend-6 (top)               FAIL, 23 pass; slack, clocks,
                                                                       electrical, record fail, power and IR
                                                                       stop (tool rows), levels open
top-signoff-3         every check on top-backend-6 (top), --record     FAIL, 23 pass; only record fails (its
                                                                       pending row had to go); slack, clocks,
                                                                       electrical, power, IR, levels open
top-function-3        lock, design, bench, coverage, mutants (top)     all pass; bench figures unchanged,
                                                                       mutants 30/30 and 18/20, lines 99.48%
top-function-4        lock, design, bench, coverage, mutants (top)     all pass; bench figures unchanged,
                                                                       mutants 30/30 and 18/20, lines 99.48%
top-signoff-4         every check on top-backend-13 (top), --record    OPEN, 23 pass (DRC and LVS among them);
                                                                       slack, clocks, electrical, levels open,
                                                                       power and IR stop (tool rows)
top-signoff-5         slack, clocks, electrical, corners, parasitics   PARTIAL; setup -20.4 ps at SS (9
                      on top-backend-14 (top)                          endpoints), hold met at every corner,
                                                                       clock slew 85.1 ps and 3 data pins open
top-signoff-6         every check on top-backend-14 (top), --record    OPEN, 23 pass (DRC, LVS, hold); setup
                                                                       -20.4 ps, clock and data slew, levels
                                                                       open, power and IR stop (tool rows)
bank-signoff-4        every check on bank-backend-10 (bank) with       PASS, 27 pass (the first level signed
                      --record                                         off); port_buffers passes
top-signoff-7         slack, clocks, electrical, corners, parasitics   FAIL only on the stale pending rows of
                      on top-backend-15 (top)                          slack, clocks and electrical, all of
                                                                       whose items pass
top-signoff-8         every check on top-backend-15 (top), --record    OPEN, 26 pass; power and IR stop (tool
                                                                       rows), levels open (bank-backend-7
                                                                       under it)
top-signoff-9         power and IR on top-backend-15 (top), with the   PASS both: 45.8 mW at TT (workload), IR
                      corrected limits                                 1.07% VDD and 0.95% VSS against 1.4%
top-signoff-10        every check on top-backend-21 (top), --record    FAIL, 25 pass (DRC, LVS, power, IR);
                                                                       slack, electrical (one slew pin), clocks
                                                                       (port skew 73.0 ps) and levels fail
top-signoff-11        slack, electrical, clocks on top-backend-22      slack passes (42 of 42); electrical
                                                                       and clocks fail as in top-signoff-10
top-signoff-12        every check on top-backend-22 (top), --record    FAIL, 26 pass (slack: setup +5.2 ps,
                                                                       hold +1.5 ps; DRC, LVS, power, IR);
                                                                       clocks (port skew 73.0 ps), electrical
                                                                       (one slew pin) and levels fail
bank-signoff-5        every check on bank-backend-10 (bank) with       PASS, 28 pass, on the GDS that make
                      --record                                         streamed again
top-function-5        lock, design, bench, coverage, mutants (both)    all pass; bench figures unchanged,
                                                                       mutants 30/30 and 18/20 (top), 30/30
                                                                       and 19/20 (bank); the three survivors
                                                                       are redundant terms that no port reaches
final-bench-1         design, bench: the final bench on the base RTL   FAIL as it must; all ten runs fail on
                      (make final-bench)                               result values, and workload, fillrate,
                                                                       shapes and halfload also on latency 21
                                                                       against 22
final-bench-2         design, bench: the final bench on the final RTL  PASS, 14 of 14 bench items; 4,397
                      (make final-bench)                               cycles, 256 and 227.2 codes per cycle,
                                                                       latency 22
final-bench-3         design, bench: the final bench on the final RTL  PASS, 14 of 14 bench items; 4,397
                      with the lane's product register                 cycles, 256 and 227.2 codes per cycle,
                      (make final-bench)                               latency 23
final-bank-signoff-1  every check on final-bank-12 (final bank)        FAIL, 27 pass; structure (unread step
                                                                       inputs, now listed), clocks (slew 186.8 ps
                                                                       at TT) and record (no row yet)
final-bank-signoff-2  every check on final-bank-13, --record; stopped  setup -0.3 ps at SS (scan_in[1]); clocks
                      after 14 checks                                  pass
final-bank-signoff-3  every check on final-bank-14's second eco run,   lvs and parasitics fail: 8 nets open after
                      --record; stopped after 14 checks                a twin swap
final-bank-signoff-4  every check on final-bank-14 (final bank),       PASS, 29 pass; setup +7.0 ps, hold +11.2
                      --record                                         ps, IR 0.47%, 81.3 mW, mutants 27/30
final-top-signoff-1   every check on final-top-5 before its touch      FAIL; hold -0.16 ps at FF on one SI pin,
                      stage (final top), --record; stopped after 29    macros (SLVT implant obstructions); 27
                                                                       others pass
final-top-signoff-2   every check on final-top-5 (final top),          PASS, 30 pass; setup +2.8 ps, hold +2.2
                      --record                                         ps, IR 1.07%, 372.4 mW, DRC 0, 239 cells
                                                                       added, 1,194 nets rerouted
bank-signoff-8        every check on bank-backend-13 (bank), --record  PASS, 28 pass; no figure differs from
                                                                       bank-signoff-4 to -7
final-bank-signoff-5  every check on final-bank-15 (final bank),       PASS, 29 pass; no figure differs from
                      --record                                         final-bank-signoff-4
top-function-6        lock, design, bench, coverage, mutants (both)    all pass with reset_start; bench figures
                                                                       unchanged, lines 99.48%, branches 98.86%
                                                                       (top), mutants 30/30 and 18/20 (top),
                                                                       30/30 and 19/20 (bank)
top-function-7        design, bench on the APB block before the kept   FAIL as it must, on reset_start alone (9
                      START (top)                                      errors, STATUS 0 after the START)
top-signoff-17        every check on top-backend-31 (top), --record    PASS, 30 pass; setup +6.4 ps, hold +8.0
                                                                       ps, IR 1.07%, 360.6 mW, DRC 0, 58 cells
                                                                       added, 191 nets rerouted
final-function-1      lock, design, bench, mutants on the final bank   all pass with test=rounding; mutants
                      with the rounding run                            28/30 (2 equivalent), control 20/20
top-function-8        design, bench, coverage, mutants (top) on the    all pass, 11 runs; bench figures
                      START wait                                       unchanged, lines 99.48%, branches
                                                                       98.85%, mutants 30/30 and 18/20
top-function-9        design, bench on the kept START (top)            FAIL as it must, on the run of
                                                                       reset_power, reset_assert and
                                                                       reset_start alone (40,828 errors)
top-signoff-18        every check on top-backend-32 (top), --record    FAIL, 29 pass; levels: bank-signoff-8
                                                                       predates the top's RTL change
bank-signoff-9        every check on bank-backend-13 (bank), --record  PASS, 28 pass; no figure differs
final-bank-signoff-6  every check on final-bank-15 (final bank),       PASS, 29 pass; no figure differs
                      --record
top-signoff-19        every check on top-backend-32 (top), --record    PASS, 30 pass; setup +6.4 ps, hold +8.0
                                                                       ps, IR 1.07%, 360.6 mW, DRC 0, 7 cells
                                                                       added, 45 nets rerouted
bank-signoff-10       every check on bank-backend-14 (bank)            PASS, 29 pass; the record check's 18
                                                                       items equal bank-signoff-9's figures
final-bank-signoff-7  every check on final-bank-16 (final bank)        PASS, 30 pass; the record check's 18
                                                                       items equal final-bank-signoff-6's
                                                                       figures
top-signoff-20        every check on top-backend-33 (top)              PASS, 31 pass; the record check's 19
                                                                       items equal top-signoff-19's figures
final-top-signoff-3   every check on final-top-10 (final top),         PASS, 30 pass; setup +4.2 ps, hold +1.9
                      --record                                         ps, IR 1.07%, 372.4 mW, DRC 0, LVS pass,
                                                                       279 cells added, 1,353 nets rerouted
probe-old-apb         gatesim on top-backend-33's skew database with   FAIL, 23 of 24 items; the reset_power,
                      the final bank RTL (no START wait)               reset_assert and reset_start run fails
                                                                       from every seed (43 errors)
====================  ===============================================  ==========================================

Records of the runs that decided something:

* Bank through placement (bank-synth-1 to bank-place-3, and the ROWS
  decision)
* Top through placement and its first global route (top-synth-1 to
  top-groute-3, and the north strip)
* Function sign-off on the RTL (top-function-1 to top-function-9, and
  final-function-1)
* Bank back end (bank-backend-1 to bank-backend-10, bank-signoff-1 to -4,
  and the final bank, final-bank-1 to -14, final-bank-signoff-1 to -4)
* Top back end (top-backend-1 to top-backend-33, top-signoff-1 to -20,
  the final top, final-top-1 to -10, final-top-signoff-1 to -3, and the
  rebuild on a new machine: bank-backend-14, final-bank-16,
  bank-signoff-10 and final-bank-signoff-7)
