Hand-off of the make signoff of commit 99e39c5
==============================================

``make handoff``, at the end of the ``make signoff`` of commit 99e39c5, collected 80 files of 4 levels (2.04 GB) into
``build/handoff/``. None of them is committed. The manifest below and the timing summaries are printed by
``flow/common/handoff_record.py`` from the files that ``flow/common/handoff_manifest.py`` and
``flow/common/handoff_timing.py`` wrote; the checksums are cut to 16 digits, and the columns source, commit and tree
are left out (commit 99e39c5702d0, tree "clean" for every file).

Every top level's timing summary gives PASS, the verdict of the make signoff's own run. The layout is that of the make
signoff of commit 0e7bf5a: at all four levels the final netlist and DEF are byte for byte that run's, the final SPEF
differs from it only in its date line, and the GDS differs from it only inside the date fields of its library and cell
records, which is why the GDS checksums differ (compared on the two build folders).

.. code-block:: text

   level,kind,corner,mode,file,bytes,sha256,made_by,made_on,signoff_input
   cce_slice,gds,-,-,cce_slice/cce_slice.gds,70435034,d8f339ec9f544f68,build/cce_slice/logs/9_gds.log,2026-12-25 09:02,same
   cce_slice,lef,-,-,cce_slice/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice/logs/10_lef.log,2026-12-25 09:02,-
   cce_slice,netlist,-,-,cce_slice/cce_slice.v,14140549,1d48d14eb47bee16,build/cce_slice/logs/8_final.log,2026-12-25 09:01,-
   cce_slice,pg_netlist,-,-,cce_slice/cce_slice_pg.v,13295298,7ea3dc6ca39cff8c,build/cce_slice/logs/8_final.log,2026-12-25 09:01,-
   cce_slice,liberty,SS,-,cce_slice/cce_slice_slow.lib,356484,c089015cac0f461e,build/cce_slice/logs/10_lib_slow.log,2026-12-25 09:02,-
   cce_slice,spef,SS,-,cce_slice/cce_slice_slow.spef,72449321,4cce84b84037fb63,build/signoff/cce_slice/report.json,2026-12-25 09:15,-
   cce_slice,sdf,SS,func,cce_slice/cce_slice_slow.sdf,49906280,873199ebb3c08905,build/handoff/logs/cce_slice/sdf_slow.log,2026-12-25 12:34,same
   cce_slice,liberty,TT,-,cce_slice/cce_slice_typical.lib,356036,92d25723476d362f,build/cce_slice/logs/10_lib_typical.log,2026-12-25 09:02,-
   cce_slice,spef,TT,-,cce_slice/cce_slice_typical.spef,72449321,4cce84b84037fb63,build/signoff/cce_slice/report.json,2026-12-25 09:15,-
   cce_slice,sdf,TT,func,cce_slice/cce_slice_typical.sdf,49823986,6b4a4c79ca9cb247,build/handoff/logs/cce_slice/sdf_typical.log,2026-12-25 12:35,same
   cce_slice,liberty,FF,-,cce_slice/cce_slice_fast.lib,355843,1ff8a738dd8d34fd,build/cce_slice/logs/10_lib_fast.log,2026-12-25 09:03,-
   cce_slice,spef,FF,-,cce_slice/cce_slice_fast.spef,72449321,4cce84b84037fb63,build/signoff/cce_slice/report.json,2026-12-25 09:15,-
   cce_slice,sdf,FF,func,cce_slice/cce_slice_fast.sdf,49748201,68c05720495f26bc,build/handoff/logs/cce_slice/sdf_fast.log,2026-12-25 12:35,same
   cce_slice,sdc,-,func,cce_slice/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-25 08:20,same
   cce_slice,sdc,-,func shift,cce_slice/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-25 08:20,-
   cce_slice,sdc,-,func shift,cce_slice/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice,sdc,-,shift,cce_slice/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-25 08:20,same
   cce_slice,timing,all,all,cce_slice/timing_summary.csv,1354,51cf54947f551255,build/signoff/cce_slice/report.json,2026-12-25 09:15,-
   cce_slice_eco,gds,-,-,cce_slice_eco/cce_slice.gds,70790928,cc53ac602cce11a2,build/cce_slice_eco/logs/9_gds.log,2026-12-25 09:44,same
   cce_slice_eco,lef,-,-,cce_slice_eco/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice_eco/logs/10_lef.log,2026-12-25 09:44,-
   cce_slice_eco,netlist,-,-,cce_slice_eco/cce_slice.v,14178108,76447ea67118275e,build/cce_slice_eco/logs/8_final.log,2026-12-25 09:44,-
   cce_slice_eco,pg_netlist,-,-,cce_slice_eco/cce_slice_pg.v,13332409,63fe44badd875a2a,build/cce_slice_eco/logs/8_final.log,2026-12-25 09:44,-
   cce_slice_eco,liberty,SS,-,cce_slice_eco/cce_slice_slow.lib,356493,ce8197e7c8e17bc4,build/cce_slice_eco/logs/10_lib_slow.log,2026-12-25 09:44,-
   cce_slice_eco,spef,SS,-,cce_slice_eco/cce_slice_slow.spef,72973584,89afe93b5ea3828f,build/signoff/cce_slice_eco/report.json,2026-12-25 10:01,-
   cce_slice_eco,sdf,SS,func,cce_slice_eco/cce_slice_slow.sdf,50002559,9096ca5d1f5ea1a1,build/handoff/logs/cce_slice_eco/sdf_slow.log,2026-12-25 12:35,same
   cce_slice_eco,liberty,TT,-,cce_slice_eco/cce_slice_typical.lib,356036,f090734efbcbb6f8,build/cce_slice_eco/logs/10_lib_typical.log,2026-12-25 09:45,-
   cce_slice_eco,spef,TT,-,cce_slice_eco/cce_slice_typical.spef,72973584,89afe93b5ea3828f,build/signoff/cce_slice_eco/report.json,2026-12-25 10:01,-
   cce_slice_eco,sdf,TT,func,cce_slice_eco/cce_slice_typical.sdf,49920401,b7a159641204f996,build/handoff/logs/cce_slice_eco/sdf_typical.log,2026-12-25 12:36,same
   cce_slice_eco,liberty,FF,-,cce_slice_eco/cce_slice_fast.lib,355843,8216771bb3454646,build/cce_slice_eco/logs/10_lib_fast.log,2026-12-25 09:45,-
   cce_slice_eco,spef,FF,-,cce_slice_eco/cce_slice_fast.spef,72973584,89afe93b5ea3828f,build/signoff/cce_slice_eco/report.json,2026-12-25 10:01,-
   cce_slice_eco,sdf,FF,func,cce_slice_eco/cce_slice_fast.sdf,49844416,72ae72b378d6482e,build/handoff/logs/cce_slice_eco/sdf_fast.log,2026-12-25 12:36,same
   cce_slice_eco,sdc,-,func,cce_slice_eco/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-25 08:20,same
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-25 08:20,-
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice_eco,sdc,-,shift,cce_slice_eco/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-25 08:20,same
   cce_slice_eco,timing,all,all,cce_slice_eco/timing_summary.csv,1370,8845bd4d9043ee31,build/signoff/cce_slice_eco/report.json,2026-12-25 10:01,-
   cce_slice_eco,eco_cells,-,-,cce_slice_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-25 09:45,-
   pukeko_cce,gds,-,-,pukeko_cce/pukeko_cce.gds,148719074,2df5d632bd65631c,build/pukeko_cce/logs/9_gds.log,2026-12-25 11:21,same
   pukeko_cce,lef,-,-,pukeko_cce/pukeko_cce.lef,563496,663a76a0b47dbed9,build/pukeko_cce/logs/10_lef.log,2026-12-25 11:21,-
   pukeko_cce,netlist,-,-,pukeko_cce/pukeko_cce.v,15234454,c62215596d2e42eb,build/pukeko_cce/logs/8_final.log,2026-12-25 11:18,-
   pukeko_cce,pg_netlist,-,-,pukeko_cce/pukeko_cce_pg.v,9124974,865216d8bc04564f,build/pukeko_cce/logs/8_final.log,2026-12-25 11:18,-
   pukeko_cce,liberty,SS,-,pukeko_cce/pukeko_cce_slow.lib,1364775,aba4d46bfd2b933e,build/pukeko_cce/logs/10_lib_slow.log,2026-12-25 11:21,-
   pukeko_cce,spef,SS,-,pukeko_cce/pukeko_cce_slow.spef,72465812,fdd38717c3072831,build/signoff/pukeko_cce/report.json,2026-12-25 12:07,-
   pukeko_cce,sdf,SS,func,pukeko_cce/pukeko_cce_slow.sdf,51874664,741400b1a54823be,build/handoff/logs/pukeko_cce/sdf_slow.log,2026-12-25 12:37,same
   pukeko_cce,liberty,TT,-,pukeko_cce/pukeko_cce_typical.lib,1363382,5d5675b36eee438f,build/pukeko_cce/logs/10_lib_typical.log,2026-12-25 11:22,-
   pukeko_cce,spef,TT,-,pukeko_cce/pukeko_cce_typical.spef,72465812,fdd38717c3072831,build/signoff/pukeko_cce/report.json,2026-12-25 12:07,-
   pukeko_cce,sdf,TT,func,pukeko_cce/pukeko_cce_typical.sdf,51800864,55e27fc6f2eb2f86,build/handoff/logs/pukeko_cce/sdf_typical.log,2026-12-25 12:37,same
   pukeko_cce,liberty,FF,-,pukeko_cce/pukeko_cce_fast.lib,1361378,8d36b8da6efbd077,build/pukeko_cce/logs/10_lib_fast.log,2026-12-25 11:22,-
   pukeko_cce,spef,FF,-,pukeko_cce/pukeko_cce_fast.spef,72465812,fdd38717c3072831,build/signoff/pukeko_cce/report.json,2026-12-25 12:07,-
   pukeko_cce,sdf,FF,func,pukeko_cce/pukeko_cce_fast.sdf,51731046,d2436576c75fa523,build/handoff/logs/pukeko_cce/sdf_fast.log,2026-12-25 12:38,same
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-25 08:20,same
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-25 08:20,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-25 08:20,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-25 08:20,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-25 08:20,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce,sdc,-,shift,pukeko_cce/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-25 08:20,same
   pukeko_cce,timing,all,all,pukeko_cce/timing_summary.csv,1277,815ed672e5da0d33,build/signoff/pukeko_cce/report.json,2026-12-25 12:07,-
   pukeko_cce_eco,gds,-,-,pukeko_cce_eco/pukeko_cce.gds,149074968,750e8dd6387dec70,build/pukeko_cce_eco/logs/9_gds.log,2026-12-25 11:22,same
   pukeko_cce_eco,lef,-,-,pukeko_cce_eco/pukeko_cce.lef,563496,663a76a0b47dbed9,-,2026-12-25 11:24,-
   pukeko_cce_eco,netlist,-,-,pukeko_cce_eco/pukeko_cce.v,15234454,c62215596d2e42eb,-,2026-12-25 11:22,-
   pukeko_cce_eco,pg_netlist,-,-,pukeko_cce_eco/pukeko_cce_pg.v,9124974,865216d8bc04564f,-,2026-12-25 11:22,-
   pukeko_cce_eco,liberty,SS,-,pukeko_cce_eco/pukeko_cce_slow.lib,1364775,8a00f1745591e473,build/pukeko_cce_eco/logs/10_lib_slow.log,2026-12-25 11:23,-
   pukeko_cce_eco,spef,SS,-,pukeko_cce_eco/pukeko_cce_slow.spef,72465812,7635ccefffbe9e66,build/signoff/pukeko_cce_eco/report.json,2026-12-25 12:13,-
   pukeko_cce_eco,sdf,SS,func,pukeko_cce_eco/pukeko_cce_slow.sdf,51874772,3502029e499176b7,build/handoff/logs/pukeko_cce_eco/sdf_slow.log,2026-12-25 12:38,same
   pukeko_cce_eco,liberty,TT,-,pukeko_cce_eco/pukeko_cce_typical.lib,1363382,bd8f114c5113588e,build/pukeko_cce_eco/logs/10_lib_typical.log,2026-12-25 11:23,-
   pukeko_cce_eco,spef,TT,-,pukeko_cce_eco/pukeko_cce_typical.spef,72465812,7635ccefffbe9e66,build/signoff/pukeko_cce_eco/report.json,2026-12-25 12:13,-
   pukeko_cce_eco,sdf,TT,func,pukeko_cce_eco/pukeko_cce_typical.sdf,51800864,7ea85bccabba7d8c,build/handoff/logs/pukeko_cce_eco/sdf_typical.log,2026-12-25 12:39,same
   pukeko_cce_eco,liberty,FF,-,pukeko_cce_eco/pukeko_cce_fast.lib,1361378,821e52f33dd14a56,build/pukeko_cce_eco/logs/10_lib_fast.log,2026-12-25 11:24,-
   pukeko_cce_eco,spef,FF,-,pukeko_cce_eco/pukeko_cce_fast.spef,72465812,7635ccefffbe9e66,build/signoff/pukeko_cce_eco/report.json,2026-12-25 12:13,-
   pukeko_cce_eco,sdf,FF,func,pukeko_cce_eco/pukeko_cce_fast.sdf,51731046,54ad0403f3254873,build/handoff/logs/pukeko_cce_eco/sdf_fast.log,2026-12-25 12:39,same
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-25 08:20,same
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-25 08:20,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-25 08:20,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-25 08:20,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-25 08:20,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce_eco,sdc,-,shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-25 08:20,same
   pukeko_cce_eco,timing,all,all,pukeko_cce_eco/timing_summary.csv,1277,815ed672e5da0d33,build/signoff/pukeko_cce_eco/report.json,2026-12-25 12:13,-
   pukeko_cce_eco,eco_cells,-,-,pukeko_cce_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-25 09:45,-

Timing summary of cce_slice
---------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.041076,0.028727,PASS
   func,TT,0.283047,0.018274,PASS
   func,FF,0.401144,0.00838,PASS
   shift,SS,5.686809,0.028727,PASS
   shift,TT,5.775396,0.018274,PASS
   shift,FF,5.818727,0.00838,PASS

Timing summary of cce_slice_eco
-------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.009353,0.029538,PASS
   func,TT,0.281648,0.018442,PASS
   func,FF,0.39961,0.007213,PASS
   shift,SS,5.686134,0.029538,PASS
   shift,TT,5.775052,0.018442,PASS
   shift,FF,5.81952,0.007213,PASS

Timing summary of pukeko_cce
----------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.009262,0.031371,PASS
   func,TT,0.143088,0.014503,PASS
   func,FF,0.20364,0.004779,PASS
   shift,SS,0.147567,0.031371,PASS
   shift,TT,0.32083,0.014503,PASS
   shift,FF,0.410482,0.004779,PASS

Timing summary of pukeko_cce_eco
--------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.009262,0.031371,PASS
   func,TT,0.143088,0.014503,PASS
   func,FF,0.20364,0.004779,PASS
   shift,SS,0.147567,0.031371,PASS
   shift,TT,0.32083,0.014503,PASS
   shift,FF,0.410482,0.004779,PASS
