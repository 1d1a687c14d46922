Hand-off of the make signoff of commit d1cc8aa
==============================================

``make handoff``, at the end of the ``make signoff`` of commit d1cc8aa, collected 80 files of 4 levels (2.02 GB) into
``build/handoff/``. None of them is committed. The manifest below and the timing summaries are copied here as
``flow/common/handoff_manifest.py`` and ``flow/common/handoff_timing.py`` wrote them; the checksums are cut to 16
digits. The tree is "dirty" because the run's ``--record`` wrote ``runs/signoff.csv`` in its checkout. The hand-off
is not a release: every level of this run failed its sign-off (``signoff/pending``).

.. code-block:: text

   level,kind,corner,mode,file,bytes,sha256,made_by,made_on,signoff_input
   cce_slice,gds,-,-,cce_slice/cce_slice.gds,69009788,4301d101bdf5bc87,build/cce_slice/logs/9_gds.log,2026-12-24 07:47,same
   cce_slice,lef,-,-,cce_slice/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice/logs/10_lef.log,2026-12-24 07:47,-
   cce_slice,netlist,-,-,cce_slice/cce_slice.v,14071142,c8b55bed2833b59c,build/cce_slice/logs/8_final.log,2026-12-24 07:47,-
   cce_slice,pg_netlist,-,-,cce_slice/cce_slice_pg.v,13169739,f319ef767aedf67e,build/cce_slice/logs/8_final.log,2026-12-24 07:47,-
   cce_slice,liberty,SS,-,cce_slice/cce_slice_slow.lib,357902,89d6185f152d00be,build/cce_slice/logs/10_lib_slow.log,2026-12-24 07:48,-
   cce_slice,spef,SS,-,cce_slice/cce_slice_slow.spef,70115799,d9219d5602cf447c,build/signoff/cce_slice/report.json,2026-12-24 08:30,-
   cce_slice,sdf,SS,func,cce_slice/cce_slice_slow.sdf,49635667,5cd8ad3103d82820,build/handoff/logs/cce_slice/sdf_slow.log,2026-12-24 11:33,same
   cce_slice,liberty,TT,-,cce_slice/cce_slice_typical.lib,357687,65ea7bc8af49eaa6,build/cce_slice/logs/10_lib_typical.log,2026-12-24 07:48,-
   cce_slice,spef,TT,-,cce_slice/cce_slice_typical.spef,70115799,d9219d5602cf447c,build/signoff/cce_slice/report.json,2026-12-24 08:30,-
   cce_slice,sdf,TT,func,cce_slice/cce_slice_typical.sdf,49553002,f081a741a8159755,build/handoff/logs/cce_slice/sdf_typical.log,2026-12-24 11:33,same
   cce_slice,liberty,FF,-,cce_slice/cce_slice_fast.lib,356746,5c8c0face9d04a16,build/cce_slice/logs/10_lib_fast.log,2026-12-24 07:49,-
   cce_slice,spef,FF,-,cce_slice/cce_slice_fast.spef,70115799,d9219d5602cf447c,build/signoff/cce_slice/report.json,2026-12-24 08:30,-
   cce_slice,sdf,FF,func,cce_slice/cce_slice_fast.sdf,49478083,430a2f6c0b8ac1a2,build/handoff/logs/cce_slice/sdf_fast.log,2026-12-24 11:33,same
   cce_slice,sdc,-,func,cce_slice/sdc/constraints/cce_slice.func.sdc,799,203b6ae1e4209daf,-,2026-12-24 08:03,same
   cce_slice,sdc,-,func shift,cce_slice/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-24 07:09,-
   cce_slice,sdc,-,func shift,cce_slice/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice,sdc,-,shift,cce_slice/sdc/constraints/cce_slice.shift.sdc,805,57340aef254e78bb,-,2026-12-24 08:03,same
   cce_slice,timing,all,all,cce_slice/timing_summary.csv,1091,30d3b49f76855e9a,build/signoff/cce_slice/report.json,2026-12-24 08:30,-
   cce_slice_eco,gds,-,-,cce_slice_eco/cce_slice.gds,69385390,a2ed1e1bbe203759,build/cce_slice_eco/logs/9_gds.log,2026-12-24 08:57,same
   cce_slice_eco,lef,-,-,cce_slice_eco/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice_eco/logs/10_lef.log,2026-12-24 08:57,-
   cce_slice_eco,netlist,-,-,cce_slice_eco/cce_slice.v,14108701,03c37d1161b79a8e,build/cce_slice_eco/logs/8_final.log,2026-12-24 08:57,-
   cce_slice_eco,pg_netlist,-,-,cce_slice_eco/cce_slice_pg.v,13206850,b3f3654747cbac36,build/cce_slice_eco/logs/8_final.log,2026-12-24 08:57,-
   cce_slice_eco,liberty,SS,-,cce_slice_eco/cce_slice_slow.lib,357903,df0413712b93bbf2,build/cce_slice_eco/logs/10_lib_slow.log,2026-12-24 08:58,-
   cce_slice_eco,spef,SS,-,cce_slice_eco/cce_slice_slow.spef,70658364,8d7b3bb8d76d3649,build/signoff/cce_slice_eco/report.json,2026-12-24 09:12,-
   cce_slice_eco,sdf,SS,func,cce_slice_eco/cce_slice_slow.sdf,49731840,aebd154b0620a6a5,build/handoff/logs/cce_slice_eco/sdf_slow.log,2026-12-24 11:34,same
   cce_slice_eco,liberty,TT,-,cce_slice_eco/cce_slice_typical.lib,357690,f8ace5938a405bb5,build/cce_slice_eco/logs/10_lib_typical.log,2026-12-24 08:58,-
   cce_slice_eco,spef,TT,-,cce_slice_eco/cce_slice_typical.spef,70658364,8d7b3bb8d76d3649,build/signoff/cce_slice_eco/report.json,2026-12-24 09:12,-
   cce_slice_eco,sdf,TT,func,cce_slice_eco/cce_slice_typical.sdf,49649363,2030855f1cbe2625,build/handoff/logs/cce_slice_eco/sdf_typical.log,2026-12-24 11:34,same
   cce_slice_eco,liberty,FF,-,cce_slice_eco/cce_slice_fast.lib,356746,5ef752593827f141,build/cce_slice_eco/logs/10_lib_fast.log,2026-12-24 08:59,-
   cce_slice_eco,spef,FF,-,cce_slice_eco/cce_slice_fast.spef,70658364,8d7b3bb8d76d3649,build/signoff/cce_slice_eco/report.json,2026-12-24 09:12,-
   cce_slice_eco,sdf,FF,func,cce_slice_eco/cce_slice_fast.sdf,49574275,7a8a8340f8199507,build/handoff/logs/cce_slice_eco/sdf_fast.log,2026-12-24 11:34,same
   cce_slice_eco,sdc,-,func,cce_slice_eco/sdc/constraints/cce_slice.func.sdc,799,203b6ae1e4209daf,-,2026-12-24 08:03,same
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-24 07:09,-
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice_eco,sdc,-,shift,cce_slice_eco/sdc/constraints/cce_slice.shift.sdc,805,57340aef254e78bb,-,2026-12-24 08:03,same
   cce_slice_eco,timing,all,all,cce_slice_eco/timing_summary.csv,1106,b26834af4c5e2dd7,build/signoff/cce_slice_eco/report.json,2026-12-24 09:12,-
   cce_slice_eco,eco_cells,-,-,cce_slice_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-24 08:59,-
   pukeko_cce,gds,-,-,pukeko_cce/pukeko_cce.gds,147566906,0f4b46a39d263f18,build/pukeko_cce/logs/9_gds.log,2026-12-24 10:28,same
   pukeko_cce,lef,-,-,pukeko_cce/pukeko_cce.lef,563498,08302ab6ae1b2ea4,build/pukeko_cce/logs/10_lef.log,2026-12-24 10:28,-
   pukeko_cce,netlist,-,-,pukeko_cce/pukeko_cce.v,15297926,83246cf333a8f6be,build/pukeko_cce/logs/8_final.log,2026-12-24 10:26,-
   pukeko_cce,pg_netlist,-,-,pukeko_cce/pukeko_cce_pg.v,9234784,1eca40f3df2df6aa,build/pukeko_cce/logs/8_final.log,2026-12-24 10:26,-
   pukeko_cce,liberty,SS,-,pukeko_cce/pukeko_cce_slow.lib,1364752,529ed0677e66e722,build/pukeko_cce/logs/10_lib_slow.log,2026-12-24 10:29,-
   pukeko_cce,spef,SS,-,pukeko_cce/pukeko_cce_slow.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce/report.json,2026-12-24 11:09,-
   pukeko_cce,sdf,SS,func,pukeko_cce/pukeko_cce_slow.sdf,52113422,e2fef9bc3780f898,build/handoff/logs/pukeko_cce/sdf_slow.log,2026-12-24 11:35,same
   pukeko_cce,liberty,TT,-,pukeko_cce/pukeko_cce_typical.lib,1363436,a350d0a60cb9305b,build/pukeko_cce/logs/10_lib_typical.log,2026-12-24 10:29,-
   pukeko_cce,spef,TT,-,pukeko_cce/pukeko_cce_typical.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce/report.json,2026-12-24 11:09,-
   pukeko_cce,sdf,TT,func,pukeko_cce/pukeko_cce_typical.sdf,52042760,e5f2ff01ea36610c,build/handoff/logs/pukeko_cce/sdf_typical.log,2026-12-24 11:35,same
   pukeko_cce,liberty,FF,-,pukeko_cce/pukeko_cce_fast.lib,1361549,e37f206b2ce70737,build/pukeko_cce/logs/10_lib_fast.log,2026-12-24 10:29,-
   pukeko_cce,spef,FF,-,pukeko_cce/pukeko_cce_fast.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce/report.json,2026-12-24 11:09,-
   pukeko_cce,sdf,FF,func,pukeko_cce/pukeko_cce_fast.sdf,51962593,18232fe3cb2bb0bc,build/handoff/logs/pukeko_cce/sdf_fast.log,2026-12-24 11:36,same
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-24 07:09,same
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-24 07:09,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-24 07:09,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-24 07:09,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-24 07:09,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce,sdc,-,shift,pukeko_cce/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-24 07:09,same
   pukeko_cce,timing,all,all,pukeko_cce/timing_summary.csv,1195,0792f025ee64ff6a,build/signoff/pukeko_cce/report.json,2026-12-24 11:09,-
   pukeko_cce_eco,gds,-,-,pukeko_cce_eco/pukeko_cce.gds,147942508,7ffd2f04187d2f41,build/pukeko_cce_eco/logs/9_gds.log,2026-12-24 10:30,same
   pukeko_cce_eco,lef,-,-,pukeko_cce_eco/pukeko_cce.lef,563498,08302ab6ae1b2ea4,-,2026-12-24 10:31,-
   pukeko_cce_eco,netlist,-,-,pukeko_cce_eco/pukeko_cce.v,15297926,83246cf333a8f6be,-,2026-12-24 10:30,-
   pukeko_cce_eco,pg_netlist,-,-,pukeko_cce_eco/pukeko_cce_pg.v,9234784,1eca40f3df2df6aa,-,2026-12-24 10:30,-
   pukeko_cce_eco,liberty,SS,-,pukeko_cce_eco/pukeko_cce_slow.lib,1364752,bec2568f85d99c32,build/pukeko_cce_eco/logs/10_lib_slow.log,2026-12-24 10:30,-
   pukeko_cce_eco,spef,SS,-,pukeko_cce_eco/pukeko_cce_slow.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce_eco/report.json,2026-12-24 11:14,-
   pukeko_cce_eco,sdf,SS,func,pukeko_cce_eco/pukeko_cce_slow.sdf,52113434,c2d02e8e86b002fd,build/handoff/logs/pukeko_cce_eco/sdf_slow.log,2026-12-24 11:36,same
   pukeko_cce_eco,liberty,TT,-,pukeko_cce_eco/pukeko_cce_typical.lib,1363436,ed4e008dc4f686fd,build/pukeko_cce_eco/logs/10_lib_typical.log,2026-12-24 10:30,-
   pukeko_cce_eco,spef,TT,-,pukeko_cce_eco/pukeko_cce_typical.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce_eco/report.json,2026-12-24 11:14,-
   pukeko_cce_eco,sdf,TT,func,pukeko_cce_eco/pukeko_cce_typical.sdf,52042796,076cda86604490f4,build/handoff/logs/pukeko_cce_eco/sdf_typical.log,2026-12-24 11:36,same
   pukeko_cce_eco,liberty,FF,-,pukeko_cce_eco/pukeko_cce_fast.lib,1361550,a8aa8b84aeb17362,build/pukeko_cce_eco/logs/10_lib_fast.log,2026-12-24 10:31,-
   pukeko_cce_eco,spef,FF,-,pukeko_cce_eco/pukeko_cce_fast.spef,72738954,a244767bda7e32b4,build/signoff/pukeko_cce_eco/report.json,2026-12-24 11:14,-
   pukeko_cce_eco,sdf,FF,func,pukeko_cce_eco/pukeko_cce_fast.sdf,51962593,9103bcf4fd93c211,build/handoff/logs/pukeko_cce_eco/sdf_fast.log,2026-12-24 11:37,same
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-24 07:09,same
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-24 07:09,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-24 07:09,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-24 07:09,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-24 07:09,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce_eco,sdc,-,shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-24 07:09,same
   pukeko_cce_eco,timing,all,all,pukeko_cce_eco/timing_summary.csv,1195,0792f025ee64ff6a,build/signoff/pukeko_cce_eco/report.json,2026-12-24 11:14,-
   pukeko_cce_eco,eco_cells,-,-,pukeko_cce_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-24 08:59,-

Timing summary of cce_slice
---------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.050179,-0.013468,FAIL
   func,TT,0.283558,-0.01423,FAIL
   func,FF,0.40193,-0.015754,FAIL
   shift,SS,5.707231,-0.013468,FAIL
   shift,TT,5.786988,-0.01423,FAIL
   shift,FF,5.828594,-0.015754,FAIL

Timing summary of cce_slice_eco
-------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.006011,-0.013314,FAIL
   func,TT,0.282385,-0.013899,FAIL
   func,FF,0.40059,-0.015509,FAIL
   shift,SS,5.706675,-0.013314,FAIL
   shift,TT,5.78677,-0.013899,FAIL
   shift,FF,5.828354,-0.015509,FAIL

Timing summary of pukeko_cce
----------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.023998,0.021472,FAIL
   func,TT,0.153832,0.016771,FAIL
   func,FF,0.217957,-0.006141,FAIL
   shift,SS,0.120659,0.021472,FAIL
   shift,TT,0.286308,0.016771,FAIL
   shift,FF,0.372978,-0.00614,FAIL

Timing summary of pukeko_cce_eco
--------------------------------

.. code-block:: text

   mode,corner,setup_wns_ns,hold_wns_ns,signoff_verdict
   func,SS,0.023998,0.021472,FAIL
   func,TT,0.153832,0.016771,FAIL
   func,FF,0.217957,-0.006141,FAIL
   shift,SS,0.120659,0.021472,FAIL
   shift,TT,0.286308,0.016771,FAIL
   shift,FF,0.372978,-0.00614,FAIL
