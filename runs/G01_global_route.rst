G01: first global route
=======================

G01 ran ``make grt`` on the C01 database (commit ``24dc833``). Global
routing on M2 to M7 finished with no overflow, using 12.7% of the routing
resources, mostly on M2 and M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              689520        177421           25.73%             0 /  0 /  0
    M3              933099        259579           27.82%             0 /  0 /  0
    M7              624950           189            0.03%             0 /  0 /  0
    Total          4332669        548953           12.67%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 436846 um

With global-route parasitics, setup read 34.4 ps short and hold 12.5 ps short.
The stage's incremental repair inserted 37 buffers and 109 hold buffers and
ended at +17.5 ps setup and +5.0 ps hold. The full excerpt is in
``G01/congestion.txt``.

The stage then stopped on an error in the script's own report line after the
repair (``invalid command name "NS"``), before it wrote ``5_grt.odb``, so no
global-route database was saved and detailed routing was not started. The
script's report line is the fix for the next run. With no overflow and timing
met after repair, the placement and tree are fit for detailed routing.

With the report line fixed, the stage was run again on the same tree and
saved ``5_grt.odb`` (setup +11.4 ps and hold +5.0 ps in its report, with
global-route parasitics). That database is the start of R01
(``R01_first_route_and_signoff.rst``).
