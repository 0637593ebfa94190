r07: layer reservations judged at global route
==============================================

Commit ``25bee61`` scripts, the route stage's global route and repair only, on the r04 clock-tree database, four threads each, two trials side by side (39 and 41 minutes, 3.7 GB each). The reservations are the share of each layer's tracks that the global router holds back.

Cause
-----

In r05 the global router put 72% of the wire on M2 and M3, and the detailed router spent three passes and 160 minutes on M2 end-of-line keep-out and M2 and M3 spacing while M5 to M7 stayed almost empty.

Trials
------

===========================  ===============  ===============  ===============
figure                       r05              trial A          trial B
===========================  ===============  ===============  ===============
reservation M2 / M3 / M4-M7  45/30/20%        65/50/15%        70/60/10%
demand on M2 (gcell edges)   266,581          194,576          164,459
demand on M3                 439,030          368,811          306,466
demand on M4                 161,076          226,259          253,325
demand on M5                 85,863           159,466          219,301
total demand                 973,748          975,138          976,792
overflow                     0                0                0
WNS at global route, before  -49.1 ps         -45.9 ps         -39.7 ps
WNS / TNS after repair       -3.6 / -0.01 ns  -9.1 / -0.02 ns  -3.4 / -0.01 ns
hold after repair (FF)       +10.0 ps         +10.0 ps         +10.0 ps
===========================  ===============  ===============  ===============

Trial B takes 38% of the demand off M2 and 30% off M3 with no overflow, the same total wire and slightly better slack after repair. The route stage now uses its reservations.

Not run here: detailed routing with trial B, so its effect on the number of passes and markers is still to be measured.
