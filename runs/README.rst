Runs
====

Each run that decided something has a record in this folder. The table holds
the figures of every recorded run at the last stage it reached. Timing is at
SS in func mode, with 5% derates, the macros' 10% and the clock uncertainty,
on the placement estimate of the wires with ideal clocks until the clock tree
stage exists, and on the global routes after global route. Overflow is the
placer's final density overflow for a placed design, and the count of gcell
edges over their adjusted capacity after global route. Area counts cells and macros, and cells counts the placed
standard cells without taps. Figures that rest on the abstract SRAM models are
estimates.

=====  =====================  ==========  ======  ==========  =======  ========  ======  ========  =======
run    design                 stage       WNS ps  TNS ps      hold ps  overflow  DRC     area um2  cells
=====  =====================  ==========  ======  ==========  =======  ========  ======  ========  =======
001    landed units, RS       placed      +17.1   0           0.0      0.098     --      92,565    129,395
       decoder stubbed
002    whole RTL, e64d153     synthesis   --      --          --       --        --      95,674    171,867
003    whole RTL, e64d153     placed      -261.4  -107,337.9  +5.3     0.100     --      102,166   191,099
004    whole RTL, 2c2444a     placed      -20.6   -115.4      -3.1     0.099     --      100,699   177,167
005    whole RTL, c8fcc5c     mutants     --      --          --       --        --      --        --
006    whole RTL, 2c2444a     global      -107.6  -1,446.4    +17.9    1 edge    --      102,031   188,331
                              route
007    whole RTL, 2c2444a     proof       --      --          --       --        --      --        --
       (054f927, CORES 3:
       proved)
008    CORES 3, d53e639       ECO         +11.9   0           -0.2     4 edges   0       59,368    128,808
009    run 008's layout       sign-off    +14.6   0           -0.2     --        5 deck  59,368    128,808
010    CORES 3, 2447a88       sign-off    +12.9   0           +9.6     4 edges   1 deck  59,448    129,273
                              (layout)
011    RTL 23c696e            mutants     --      --          --       --        --      --        --
012    CORES 3 to 6, 3ed9eba  simulation  --      --          --       --        --      --        --
013    CORES 3, 68b71b9       ECO         +6.8    0           +5.5     0 edges   0       59,557    132,700
014    CORES 3, a869639       sign-off    +14.3   0           +4.3     0 edges   0 deck  59,557    132,700
015    a869639, clock tree    clock tree  --      --          --       --        --      --        --
       attempts
016    release v1.0,          sign-off    +14.3   0           +4.3     --        0 deck  59,557    132,700
       0bd53f5, clean
017    release 1.0 layout,    account     --      --          --       --        --      --        --
       hold buffers
018    scan order and         ECO         +5.1    0           +9.9     0 edges   0       59,088    125,831
       margins, builds a-f
       (f shown)
019    own clock trunk on     global      --      --          --       1 edge    --      --        --
       the 1.0 flow           route
020    release 1.1            sign-off    +3.3    0           +9.3     0 edges   0 deck  59,088    125,831
       candidate, 981951d,
       clean
021    release 1.1,           sign-off    +11.2   0           +9.3     0 edges   0 deck  59,088    125,831
       a486ba4, clean
022    release 1.1 layout,    clock tree  --      --          --       --        --      --        --
       skew by branch
023    8aba242, clean,        sign-off    +11.2   0           +9.3     0 edges   0 deck  59,088    125,831
       against the record
024    72dfd7e, cells by      synthesis   --      --          --       --        --      --        --
       submodule
025    RTL d5961e2, area      ECO         +15.1   0           +9.7     0 edges   0       --        --
       recovery (cores,
       RS decoder)
026    RTL 3acd2a5 and the    mutants     --      --          --       --        --      --        --
       two removals
027    CORES = 6 trial,       placed      -48.3   -2,938.7    +21.0    --        --      --        159,712
       d5961e2
028    release 1.2,           sign-off    +26.6   0           +6.8     0 edges   0 deck  54,800    99,598
       adb9ca5, clean
029    CORES = 6 trial        sign-off    +7.2    0           +7.5     0 edges   0 deck  98,346    166,946
       routed, e4978e7
030    CORES = 6 frozen       sign-off    +14.9   0           +3.1     0 edges   0 deck  98,642    164,095
       pass, 95286b5
031    CORES = 6 closure      ECO         +16.5   0           +5.2     0 edges   0       --        --
       trial t1, 853c6d0
032    release 2.0,           sign-off    +17.4   0           +4.6     0 edges   0 deck  97,900    163,758
       29b8539, CORES = 6,
       clean
032    release 2.0,           sign-off    +26.6   0           +6.8     0 edges   0 deck  54,800    99,598
       29b8539, CORES = 3,
       clean
034    release 2.2,           sign-off    +25.2   0           +9.3     0 edges   0 deck  54,900    100,281
       76aec0e, CORES = 3,
       clean
034    ECO build of 2.2,      sign-off    +10.6   0           +6.6     0 edges   0 deck  97,900    163,430
       acd2ee5, CORES = 6,    (FAIL:
       clean                  slew)
035    release 2.2,           sign-off    +25.1   0           +8.2     0 edges   0 deck  54,900    99,355
       aa4460c, CORES = 3,
       clean
035    release 2.2, ECO       sign-off    +18.2   0           +5.9     0 edges   0 deck  98,000    163,567
       build, aa4460c,
       CORES = 6, clean
036    make signoff,          sign-off    +25.1   0           +8.2     0 edges   0 deck  54,900    99,355
       5298fa3, CORES = 3,
       clean
036    make signoff,          sign-off    +18.2   0           +5.9     0 edges   0 deck  97,900    163,469
       5298fa3, CORES = 6,
       clean
036    make signoff, ECO      sign-off    +18.2   0           +5.9     0 edges   0 deck  98,000    163,567
       build, 5298fa3,
       CORES = 6, clean
037    make signoff,          sign-off    +25.1   0           +8.2     0 edges   0 deck  54,900    99,355
       07e03d8, CORES = 3,
       clean
037    make signoff,          sign-off    +18.2   0           +5.9     0 edges   0 deck  97,900    163,469
       07e03d8, CORES = 6,
       clean
037    make signoff, ECO      sign-off    +18.2   0           +5.9     0 edges   0 deck  98,000    163,567
       build, 07e03d8,
       CORES = 6, clean
=====  =====================  ==========  ======  ==========  =======  ========  ======  ========  =======
