Hand-off of the make signoff of commit fe0188c
==============================================

``make handoff``, at the end of the ``make signoff`` of commit fe0188c, collected 80 files of 4 levels (2.12 GB) into
``build/handoff/``. None of them is committed. The manifest below and the timing summaries are printed by
``flow/common/handoff_record.py`` from the files that ``flow/common/handoff_manifest.py`` and
``flow/common/handoff_timing.py`` wrote; the checksums are cut to 16 digits, and the columns source, commit and tree
are left out (commit fe0188c4a41d, tree "dirty" for every file).

The tree reads dirty because the sign-off runs of the same make signoff, called with --record, had rewritten
runs/signoff.csv in the clone before the hand-off; no other file differed from commit fe0188c. The slice's GDS, LEF,
netlists and Liberty views date from 06:59 to 07:01, when the first start of the run, at commit 6a2edef, built the
slice; the run was resumed at commit fe0188c on the same build folder, whose slice inputs are the same.

.. code-block:: text

   level,kind,corner,mode,file,bytes,sha256,made_by,made_on,signoff_input
   cce_slice,gds,-,-,cce_slice/cce_slice.gds,73866684,a95b066515bca608,build/cce_slice/logs/9_gds.log,2026-12-27 06:59,same
   cce_slice,lef,-,-,cce_slice/cce_slice.lef,85093,d197bc60ab500797,build/cce_slice/logs/10_lef.log,2026-12-27 06:59,-
   cce_slice,netlist,-,-,cce_slice/cce_slice.v,15073782,0bd3a372c388797c,build/cce_slice/logs/8_final.log,2026-12-27 06:59,-
   cce_slice,pg_netlist,-,-,cce_slice/cce_slice_pg.v,13840116,918fe6e394c5e0de,build/cce_slice/logs/8_final.log,2026-12-27 06:59,-
   cce_slice,liberty,SS,-,cce_slice/cce_slice_slow.lib,356320,aa56fc4fd46ce611,build/cce_slice/logs/10_lib_slow.log,2026-12-27 06:59,-
   cce_slice,spef,SS,-,cce_slice/cce_slice_slow.spef,76165655,017660ff6a8454fd,build/signoff/cce_slice/report.json,2026-12-27 08:00,-
   cce_slice,sdf,SS,func,cce_slice/cce_slice_slow.sdf,51754178,3926b6f401137765,build/handoff/logs/cce_slice/sdf_slow.log,2026-12-27 11:57,same
   cce_slice,liberty,TT,-,cce_slice/cce_slice_typical.lib,356028,36dc2e4b63e22431,build/cce_slice/logs/10_lib_typical.log,2026-12-27 07:00,-
   cce_slice,spef,TT,-,cce_slice/cce_slice_typical.spef,76165655,017660ff6a8454fd,build/signoff/cce_slice/report.json,2026-12-27 08:00,-
   cce_slice,sdf,TT,func,cce_slice/cce_slice_typical.sdf,51666740,21c9f8b5cc221f3f,build/handoff/logs/cce_slice/sdf_typical.log,2026-12-27 11:58,same
   cce_slice,liberty,FF,-,cce_slice/cce_slice_fast.lib,355859,a0487adc45197eeb,build/cce_slice/logs/10_lib_fast.log,2026-12-27 07:01,-
   cce_slice,spef,FF,-,cce_slice/cce_slice_fast.spef,76165655,017660ff6a8454fd,build/signoff/cce_slice/report.json,2026-12-27 08:00,-
   cce_slice,sdf,FF,func,cce_slice/cce_slice_fast.sdf,51617923,473b4abaf47484b9,build/handoff/logs/cce_slice/sdf_fast.log,2026-12-27 11:59,same
   cce_slice,sdc,-,func,cce_slice/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-27 06:10,same
   cce_slice,sdc,-,func shift,cce_slice/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-27 06:10,-
   cce_slice,sdc,-,func shift,cce_slice/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-27 06:08,-
   cce_slice,sdc,-,shift,cce_slice/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-27 06:10,same
   cce_slice,timing,all,all,cce_slice/timing_summary.csv,1428,2657343a92b0d3cd,build/signoff/cce_slice/report.json,2026-12-27 08:00,-
   cce_slice_eco,gds,-,-,cce_slice_eco/cce_slice.gds,74236366,ab59685c6f466b11,build/cce_slice_eco/logs/9_gds.log,2026-12-27 08:35,same
   cce_slice_eco,lef,-,-,cce_slice_eco/cce_slice.lef,85093,d197bc60ab500797,build/cce_slice_eco/logs/10_lef.log,2026-12-27 08:35,-
   cce_slice_eco,netlist,-,-,cce_slice_eco/cce_slice.v,15110393,0f1760c84b71df06,build/cce_slice_eco/logs/8_final.log,2026-12-27 08:35,-
   cce_slice_eco,pg_netlist,-,-,cce_slice_eco/cce_slice_pg.v,13877243,9f065ba755ebd215,build/cce_slice_eco/logs/8_final.log,2026-12-27 08:35,-
   cce_slice_eco,liberty,SS,-,cce_slice_eco/cce_slice_slow.lib,356320,fb1d43e98e2e4128,build/cce_slice_eco/logs/10_lib_slow.log,2026-12-27 08:36,-
   cce_slice_eco,spef,SS,-,cce_slice_eco/cce_slice_slow.spef,76670278,8be4181b6801335b,build/signoff/cce_slice_eco/report.json,2026-12-27 08:55,-
   cce_slice_eco,sdf,SS,func,cce_slice_eco/cce_slice_slow.sdf,51850419,facac7a9729fd1b2,build/handoff/logs/cce_slice_eco/sdf_slow.log,2026-12-27 11:59,same
   cce_slice_eco,liberty,TT,-,cce_slice_eco/cce_slice_typical.lib,356028,3b0fab86333d8ba6,build/cce_slice_eco/logs/10_lib_typical.log,2026-12-27 08:37,-
   cce_slice_eco,spef,TT,-,cce_slice_eco/cce_slice_typical.spef,76670278,8be4181b6801335b,build/signoff/cce_slice_eco/report.json,2026-12-27 08:55,-
   cce_slice_eco,sdf,TT,func,cce_slice_eco/cce_slice_typical.sdf,51763165,528480cb755db0df,build/handoff/logs/cce_slice_eco/sdf_typical.log,2026-12-27 12:00,same
   cce_slice_eco,liberty,FF,-,cce_slice_eco/cce_slice_fast.lib,355859,6b1198bbc9b941ff,build/cce_slice_eco/logs/10_lib_fast.log,2026-12-27 08:37,-
   cce_slice_eco,spef,FF,-,cce_slice_eco/cce_slice_fast.spef,76670278,8be4181b6801335b,build/signoff/cce_slice_eco/report.json,2026-12-27 08:55,-
   cce_slice_eco,sdf,FF,func,cce_slice_eco/cce_slice_fast.sdf,51713980,8edc8659b3b2821f,build/handoff/logs/cce_slice_eco/sdf_fast.log,2026-12-27 12:00,same
   cce_slice_eco,sdc,-,func,cce_slice_eco/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-27 06:10,same
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-27 06:10,-
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-27 06:08,-
   cce_slice_eco,sdc,-,shift,cce_slice_eco/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-27 06:10,same
   cce_slice_eco,timing,all,all,cce_slice_eco/timing_summary.csv,1430,7076c519c27d375d,build/signoff/cce_slice_eco/report.json,2026-12-27 08:55,-
   cce_slice_eco,eco_cells,-,-,cce_slice_eco/eco_cells.txt,11466,58ab1ebfe6490092,build/cce_slice_eco/logs/eco_cells.log,2026-12-27 08:37,-
   pukeko_cce,gds,-,-,pukeko_cce/pukeko_cce.gds,159032472,92b70c4e2e1db5c0,build/pukeko_cce/logs/9_gds.log,2026-12-27 10:33,same
   pukeko_cce,lef,-,-,pukeko_cce/pukeko_cce.lef,574005,76223ddab6f673b7,build/pukeko_cce/logs/10_lef.log,2026-12-27 10:33,-
   pukeko_cce,netlist,-,-,pukeko_cce/pukeko_cce.v,15263105,d672a0180086712f,build/pukeko_cce/logs/8_final.log,2026-12-27 10:30,-
   pukeko_cce,pg_netlist,-,-,pukeko_cce/pukeko_cce_pg.v,9208473,ad177469febfff18,build/pukeko_cce/logs/8_final.log,2026-12-27 10:30,-
   pukeko_cce,liberty,SS,-,pukeko_cce/pukeko_cce_slow.lib,1365042,4c5adc873697f37a,build/pukeko_cce/logs/10_lib_slow.log,2026-12-27 10:33,-
   pukeko_cce,spef,SS,-,pukeko_cce/pukeko_cce_slow.spef,75749215,59c61d5bbe8a17ce,build/signoff/pukeko_cce/report.json,2026-12-27 11:21,-
   pukeko_cce,sdf,SS,func,pukeko_cce/pukeko_cce_slow.sdf,52302854,d9fdfdc2b8a7547e,build/handoff/logs/pukeko_cce/sdf_slow.log,2026-12-27 12:01,same
   pukeko_cce,liberty,TT,-,pukeko_cce/pukeko_cce_typical.lib,1363585,ddf3d28b07300a85,build/pukeko_cce/logs/10_lib_typical.log,2026-12-27 10:34,-
   pukeko_cce,spef,TT,-,pukeko_cce/pukeko_cce_typical.spef,75749215,59c61d5bbe8a17ce,build/signoff/pukeko_cce/report.json,2026-12-27 11:21,-
   pukeko_cce,sdf,TT,func,pukeko_cce/pukeko_cce_typical.sdf,52229535,65291c170f5675ed,build/handoff/logs/pukeko_cce/sdf_typical.log,2026-12-27 12:01,same
   pukeko_cce,liberty,FF,-,pukeko_cce/pukeko_cce_fast.lib,1361709,818abff055f66dfc,build/pukeko_cce/logs/10_lib_fast.log,2026-12-27 10:35,-
   pukeko_cce,spef,FF,-,pukeko_cce/pukeko_cce_fast.spef,75749215,59c61d5bbe8a17ce,build/signoff/pukeko_cce/report.json,2026-12-27 11:21,-
   pukeko_cce,sdf,FF,func,pukeko_cce/pukeko_cce_fast.sdf,52159409,8d90881738413219,build/handoff/logs/pukeko_cce/sdf_fast.log,2026-12-27 12:02,same
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-27 06:10,same
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-27 06:10,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-27 06:10,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-27 06:10,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-27 06:10,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-27 06:08,-
   pukeko_cce,sdc,-,shift,pukeko_cce/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-27 06:10,same
   pukeko_cce,timing,all,all,pukeko_cce/timing_summary.csv,1328,557afc518bf73bf6,build/signoff/pukeko_cce/report.json,2026-12-27 11:21,-
   pukeko_cce_eco,gds,-,-,pukeko_cce_eco/pukeko_cce.gds,159402042,dbb0dedf9529c177,build/pukeko_cce_eco/logs/9_gds.log,2026-12-27 10:35,same
   pukeko_cce_eco,lef,-,-,pukeko_cce_eco/pukeko_cce.lef,574005,76223ddab6f673b7,-,2026-12-27 10:37,-
   pukeko_cce_eco,netlist,-,-,pukeko_cce_eco/pukeko_cce.v,15263105,d672a0180086712f,-,2026-12-27 10:35,-
   pukeko_cce_eco,pg_netlist,-,-,pukeko_cce_eco/pukeko_cce_pg.v,9208473,ad177469febfff18,-,2026-12-27 10:35,-
   pukeko_cce_eco,liberty,SS,-,pukeko_cce_eco/pukeko_cce_slow.lib,1365042,7581ee88fce0c1da,build/pukeko_cce_eco/logs/10_lib_slow.log,2026-12-27 10:36,-
   pukeko_cce_eco,spef,SS,-,pukeko_cce_eco/pukeko_cce_slow.spef,75749215,033e91f55f1e7a64,build/signoff/pukeko_cce_eco/report.json,2026-12-27 11:29,-
   pukeko_cce_eco,sdf,SS,func,pukeko_cce_eco/pukeko_cce_slow.sdf,52302856,157b590946bb399e,build/handoff/logs/pukeko_cce_eco/sdf_slow.log,2026-12-27 12:02,same
   pukeko_cce_eco,liberty,TT,-,pukeko_cce_eco/pukeko_cce_typical.lib,1363585,93b04f6efc9cc529,build/pukeko_cce_eco/logs/10_lib_typical.log,2026-12-27 10:36,-
   pukeko_cce_eco,spef,TT,-,pukeko_cce_eco/pukeko_cce_typical.spef,75749215,033e91f55f1e7a64,build/signoff/pukeko_cce_eco/report.json,2026-12-27 11:29,-
   pukeko_cce_eco,sdf,TT,func,pukeko_cce_eco/pukeko_cce_typical.sdf,52229534,c225a4daad062af0,build/handoff/logs/pukeko_cce_eco/sdf_typical.log,2026-12-27 12:03,same
   pukeko_cce_eco,liberty,FF,-,pukeko_cce_eco/pukeko_cce_fast.lib,1361709,f421fa49c688b418,build/pukeko_cce_eco/logs/10_lib_fast.log,2026-12-27 10:37,-
   pukeko_cce_eco,spef,FF,-,pukeko_cce_eco/pukeko_cce_fast.spef,75749215,033e91f55f1e7a64,build/signoff/pukeko_cce_eco/report.json,2026-12-27 11:29,-
   pukeko_cce_eco,sdf,FF,func,pukeko_cce_eco/pukeko_cce_fast.sdf,52159409,4394eb447a87e73b,build/handoff/logs/pukeko_cce_eco/sdf_fast.log,2026-12-27 12:04,same
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-27 06:10,same
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-27 06:10,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-27 06:10,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-27 06:10,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-27 06:10,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-27 06:08,-
   pukeko_cce_eco,sdc,-,shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-27 06:10,same
   pukeko_cce_eco,timing,all,all,pukeko_cce_eco/timing_summary.csv,1328,557afc518bf73bf6,build/signoff/pukeko_cce_eco/report.json,2026-12-27 11:29,-
   pukeko_cce_eco,eco_cells,-,-,pukeko_cce_eco/eco_cells.txt,11466,58ab1ebfe6490092,build/cce_slice_eco/logs/eco_cells.log,2026-12-27 08:37,-

Timing summary of cce_slice
---------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.043007,0.0217,PASS
   func,TT,0.289907,0.012525,PASS
   func,FF,0.409829,0.009026,PASS
   shift,SS,5.675884,0.0217,PASS
   shift,TT,5.773898,0.012525,PASS
   shift,FF,5.82566,0.009026,PASS

Timing summary of cce_slice_eco
-------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.042529,0.02219,PASS
   func,TT,0.288954,0.013152,PASS
   func,FF,0.40709,0.009683,PASS
   shift,SS,5.676928,0.02219,PASS
   shift,TT,5.772477,0.013152,PASS
   shift,FF,5.825346,0.009683,PASS

Timing summary of pukeko_cce
----------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.024754,0.022792,PASS
   func,TT,0.1407,0.01608,PASS
   func,FF,0.205737,0.003758,PASS
   shift,SS,0.124602,0.022792,PASS
   shift,TT,0.30785,0.01608,PASS
   shift,FF,0.40138,0.003758,PASS

Timing summary of pukeko_cce_eco
--------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.024754,0.022792,PASS
   func,TT,0.1407,0.01608,PASS
   func,FF,0.205737,0.003758,PASS
   shift,SS,0.124602,0.022792,PASS
   shift,TT,0.30785,0.01608,PASS
   shift,FF,0.40138,0.003758,PASS
