Slice: first sign-off timing on the routed slice
================================================

``signoff run signoff/ska_slice.toml --only timing`` (run
``slice-signoff-timing``) read the routed slice of run ``slice-route`` with
its own extraction, in both modes at the slow, typical and fast corners. Its
slack equals the flow's own extraction to the picosecond (-38.9 ps setup,
-4.2 ps hold).

::

   FAIL  electrical   11 of 13 items passed
         slew/func/FF: 11 pins over; worst _43726_/B 0.3244 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
         setup/func/SS: -0.038936 ns, u_pipeline.s7_data_code[66] to u_pipeline.s8_keys[107];
                        344 of 12972 endpoints miss, by 4.733 ns in all
         hold/func/FF: -0.004238 ns, u_read_stages.read_tag[83] to u_read_stages.delay_tag[83];
                       92 of 12971 endpoints miss, by 0.1704 ns in all
         hold/func/TT: -0.000868 ns, 3 endpoints
   FAIL  clocks       14 of 16 items passed
         slew/func/TT: 85.41 ps (at most 60), u_ift.entry_line[15][12]/CLK; 14 of 6139 pins over
   PASS  parasitics, corners, constrained, exceptions, sdc

The setup misses sit on the cycle 7 to cycle 8 path (data code to the key
select registers), which had +16 ps at global route before routing and Vt
recovery. Hold misses are back-to-back read-stage registers at the fast
corner, under the 20 ps margin that repair used on estimated parasitics.
Fourteen register clock pins on one leaf of the IFT exceed the 60 ps clock
slew at the typical corner. None of these has been repaired yet; the next
step is an ECO stage on the routed database (setup and hold repair on the
sign-off parasitics, the slow leaf split) and a rerun of the whole check.
