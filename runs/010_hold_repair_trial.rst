Run 010: hold repair on the routed database, stopped
====================================================

Sign-off found hold misses on the routed database of run 008 that the repair after global routing had not seen.
A trial script read ``7_route.odb``, extracted it, and repaired hold with the kit's hold buffers and a 5 ps margin
inside ``global_route -start_incremental`` and ``-end_incremental``, after dropping the wires of every net whose
cells were added or moved. With the flow's constraints, which leave ``scan_en`` free::

    Hold fix: extracted SS_wns_ps 25.0 SS_hold_ps -13.5 SS_hold_tns_ps -97.8 FF_wns_ps 341.3 FF_hold_ps -16.7 FF_hold_tns_ps -561.3
    [INFO RSZ-0046] Found 570 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 99 hold buffers.
    Hold fix: 1465 nets to route again

Detailed routing then did not keep the routed nets. Its first pass reported no violation up to 20% of the die and
1,527,295 at 50%, 20 minutes in, and the run was stopped. The database of run 008 is unchanged, and the script was
not added to the flow. The next attempt has to keep the global-route guides of the untouched nets, so that only the
1,465 changed nets are routed again.
