Runs
====

Each row is one run of the flow at full size, WINDOW_DEPTH 48, judged by the
flow's own timing after each stage (slack in ps, SS for setup, the worst of
SS, TT and FF for hold, both modes). Overflow is global-route overflow, DRC
the router's violations at the end, area the standard cells without fill
(macros are 26,196 um2 more). A record of each run that decided something
stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Hold buffers
   * - R01
     - 26f4dcd and earlier
     - synthesis
     - 88,202 (120,690 with muxes in synthesis)
     - 
     - 
     - 
     - 
     - 
     - 14,618
     - 
     - 
   * - R02
     - 7c71c72
     - final, GDS
     - 118,044
     - +27.1
     - 0
     - +1.8 (shift, FF)
     - 0
     - 0
     - 20,165
     - 59%
     - 7.86%
   * - R03
     - 6aeb3c2
     - final, GDS
     - 107,351
     - +16.4
     - 0
     - +3.1 (both modes, FF)
     - 0
     - 0
     - 19,105
     - 61%
     - 2.84%
   * - R04
     - add1006
     - ECO on R03, final, GDS
     - 110,008
     - +19.8 (sign-off)
     - 0
     - +7.5 (sign-off, both modes, FF)
     - 0
     - 0
     - 19,280
     - 61%
     - 3.62%
   * - R05
     - 3deed74 and add1006
     - final, GDS
     - 109,094
     - +45.4
     - 0
     - +7.1 (both modes, FF)
     - 0
     - 0
     - 19,255
     - 61.5%
     - 3.34%
   * - R06
     - 22f3fb6
     - final, GDS
     - 109,779
     - +29.9
     - 0
     - +7.5 (both modes, FF)
     - 0
     - 0
     - 19,303
     - 61.56%
     - 3.51%
   * - R07
     - 6f1901f
     - final, GDS
     - 109,779
     - +17.6 (sign-off)
     - 0
     - +7.2 (sign-off, both modes, FF)
     - 0
     - 0
     - 19,303
     - 61.56%
     - 3.51%
   * - R08
     - b99a894
     - final, GDS
     - 109,598
     - +13.4 (sign-off)
     - 0
     - +7.1 (sign-off, both modes, FF)
     - 0
     - 0
     - 19,307
     - 61.57%
     - 3.49%
   * - R09
     - a076e77
     - final, GDS
     - 109,748
     - +32.7 (+19.7 sign-off)
     - 0
     - +7.5 (both modes, FF)
     - 0
     - 0
     - 19,293
     - 62%
     - 3.52%
   * - R10
     - f0a0b9d (reverted)
     - final, GDS
     - 109,647
     - +8.2
     - 0
     - +7.3 (both modes, FF)
     - 0
     - 0
     - 19,310
     - 62%
     - 3.47%
   * - R11
     - 3cbf7f6
     - final, GDS
     - 109,736
     - -7.9 (-18.3 sign-off)
     - -7.9
     - +7.2 (both modes, FF)
     - 0
     - 0
     - 19,306
     - 62%
     - 3.50%
   * - R12
     - ECO trial on R11, not committed
     - stopped in the ECO
     - 
     - -9.6
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R13
     - fa7bf18
     - final, GDS, SIGNOFF PASS
     - 109,167
     - +42.7 (+45.6 sign-off)
     - 0
     - +6.9 (sign-off, both modes, FF)
     - 0
     - 0
     - 19,283
     - 62%
     - 3.18%
   * - R14
     - working tree on 8508eec, not committed
     - final, GDS
     - 110,737
     - +20.5
     - 0
     - +7.5 (both modes, FF)
     - 0
     - 0
     - 19,322
     - 62%
     - 3.70%
   * - R15
     - working tree on 8508eec, not committed
     - final, GDS
     - 112,445
     - +25.7
     - 0
     - +6.8 (both modes, FF)
     - 0
     - 0
     - 19,464
     - 62%
     - 4.42%
   * - R16
     - working tree on 8508eec, not committed
     - final, GDS
     - 110,594
     - +51.7
     - 0
     - +5.1 (both modes, FF)
     - 0
     - 0
     - 19,382
     - 62%
     - 4.00%
   * - R17
     - ef45e5d
     - final, GDS
     - 109,904
     - +45.1
     - 0
     - +6.9 (both modes, FF)
     - not read
     - 0
     - 19,323
     - 62%
     - 3.40%
   * - T1
     - working copy on e5c63c1, not committed (T2 with the 70 um reach)
     - ECO on R17, final
     - 109,995
     - +46.7
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,329
     - 62%
     - 3.43%
   * - T2
     - working copy on e5c63c1; its code is ECO_MACRO_TAPS of 3cc815d
     - ECO on R17, final
     - 109,975
     - +46.7
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,326
     - 62%
     - 3.43%
   * - T3
     - working copy on e5c63c1, not committed (T2 moving fewer pins)
     - ECO on R17, final
     - 110,019
     - +46.7
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,330
     - 62%
     - 3.44%
   * - S1
     - working copy on e5c63c1, not committed
     - ECO on R17, final
     - 109,877
     - +1.9
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,322
     - 62%
     - 3.39%
   * - S2
     - working copy on e5c63c1, not committed
     - ECO on R17, final
     - 109,950
     - +45.0
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,323
     - 62%
     - 3.43%
   * - S3
     - working copy on e5c63c1; its code is ECO_SCAN_PINS of 3cc815d
     - ECO on R17, final
     - 109,955
     - +45.1
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,324
     - 62%
     - 3.43%
   * - C
     - 3cc815d, ECO_SCAN_PINS=1 ECO_MACRO_TAPS=1
     - ECO on R17, final
     - 109,966
     - +45.9
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,323
     - 62%
     - 3.44%
   * - R19a
     - working copy on 98b494f, not committed (one tap pass)
     - ECO on R17, final
     - not kept
     - +43.3
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - not kept
     - 62%
     - not kept
   * - R19b
     - working copy on 98b494f (the trim of 283c33a without the tap miss,
       shift trees levelled in round 1 only)
     - ECO on R17, final
     - 110,194
     - +44.2
     - 0
     - +6.9 (both modes, FF)
     - R17's route
     - 0
     - 19,338
     - 62%
     - 3.52%
   * - R20
     - bf038a9 RTL, working copy of the trim without the tap miss
     - final, GDS
     - 119,487
     - +35.6
     - 0
     - +7.5 (both modes, FF)
     - 0
     - 0
     - 20,948
     - 63%
     - 4.12%
   * - R20n
     - as R20, ECO_MACRO_TAPS=0
     - ECO on R20, final
     - 118,738
     - +39.2
     - 0
     - +5.4 (both modes, FF)
     - R20's route
     - 0
     - 20,901
     - 63%
     - 3.90%
   * - R21a
     - 283c33a
     - ECO on R20, final, GDS
     - 118,733
     - +41.8
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,902
     - 63%
     - 3.90%
   * - R21b
     - 283c33a with a tap miss of 4 ps
     - ECO on R20, final
     - 118,811
     - +46.9
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,906
     - 63%
     - 3.93%
   * - R22
     - 3f4bb81
     - ECO on R20, final, GDS
     - 118,742
     - +39.2
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,901
     - 63%
     - 3.90%
   * - R23
     - ec511c2
     - ECO on R20, final, GDS
     - 118,790
     - +39.3
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,905
     - 63%
     - 3.92%
   * - R24
     - ec511c2 with ECO_HANG_AT_PINS=1 (trial, rejected)
     - ECO on R20, final
     - 
     - +43.6
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 
     - 
     - 
     - 4.01%
   * - R25
     - 40a3e58
     - ECO on R20, final, GDS
     - 119,079
     - +42.4
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,927
     - 64%
     - 3.99%
   * - R26
     - 40a3e58 with every hang buffer fed and fed taps moving at 2 ps (trial, stopped)
     - ECO on R20, trim round 4
     - 
     - 
     - 
     - 
     - R20's route
     - 
     - 
     - 
     - 
   * - R27
     - 40a3e58 with every hang buffer fed and fed taps moving at 10 ps (trial, rejected)
     - ECO on R20, final, GDS
     - 119,439
     - +45.1
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,951
     - 64%
     - 4.08%
   * - R28
     - 40a3e58 with feeds for branches of 5 to 30 ps and fed taps moving at 10 ps (trial, rejected)
     - ECO on R20, final, GDS
     - 119,432
     - +38.9
     - 0
     - +7.5 (both modes, FF)
     - R20's route
     - 0
     - 20,950
     - 64%
     - 4.09%
   * - R29
     - merge of the RTL mends without the last two, flow 40a3e58 (trial)
     - ECO, final, GDS
     - 128,405
     - +47.4
     - 0
     - +5.8 (both modes, FF)
     - not read
     - 0
     - 22,328
     - 66%
     - 3.20%
   * - R30
     - e9d222e (RTL mends), flow 40a3e58
     - ECO, final, GDS
     - 130,904
     - +7.5
     - 0
     - +6.9 (both modes, FF)
     - not read
     - 0
     - 22,436
     - 66%
     - 3.73%
   * - R31
     - ccaf559 (chain ends kept beside their gates), from floorplan
     - ECO, final
     - 130,365
     - +40.5
     - 0
     - +7.5 (both modes, FF)
     - 279 gcells, 257 tracks
     - 0
     - 22,397
     - 66%
     - 3.53%
   * - R32
     - f8f157f (late branches, feeds moved up), ECO on R31's route
     - ECO, final, GDS
     - 130,201
     - +42.1
     - 0
     - +7.5 (both modes, FF)
     - 279 gcells, 257 tracks (R31's route)
     - 0
     - 22,382
     - 66%
     - 3.48%
   * - R32, again
     - c6d5284 (same flow and RTL), from synthesis
     - ECO, final, GDS, whole sign-off
     - 130,201
     - +42.1
     - 0
     - +7.5 (both modes, FF)
     - 279 gcells, 257 tracks
     - 0
     - 22,382
     - 66%
     - 3.48%
