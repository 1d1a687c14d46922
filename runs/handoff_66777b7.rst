Hand-off of the make signoff of commit 66777b7
==============================================

``make handoff``, at the end of the ``make signoff`` of commit 66777b7, collected 80 files of 4 levels (2.04 GB) into
``build/handoff/``. None of them is committed. The manifest below is copied here as
``flow/common/handoff_manifest.py`` wrote it, with the checksums cut to 16 digits and the columns source, commit and
tree left out (commit 66777b7 for every file; the tree is "dirty" because the run's ``--record`` wrote
``runs/signoff.csv`` in its checkout). The hand-off is not a release: both top levels of this run fail sign-off
(``signoff/pending``).

.. code-block:: text

   level,kind,corner,mode,file,bytes,sha256,made_by,made_on,signoff_input
   cce_slice,gds,-,-,cce_slice/cce_slice.gds,70435034,3fa5b211018a0575,build/cce_slice/logs/9_gds.log,2026-12-24 22:20,same
   cce_slice,lef,-,-,cce_slice/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice/logs/10_lef.log,2026-12-24 22:20,-
   cce_slice,netlist,-,-,cce_slice/cce_slice.v,14140549,1d48d14eb47bee16,build/cce_slice/logs/8_final.log,2026-12-24 22:20,-
   cce_slice,pg_netlist,-,-,cce_slice/cce_slice_pg.v,13295298,7ea3dc6ca39cff8c,build/cce_slice/logs/8_final.log,2026-12-24 22:20,-
   cce_slice,liberty,SS,-,cce_slice/cce_slice_slow.lib,356484,c089015cac0f461e,build/cce_slice/logs/10_lib_slow.log,2026-12-24 22:20,-
   cce_slice,spef,SS,-,cce_slice/cce_slice_slow.spef,72449323,40a168c2accdf857,build/signoff/cce_slice/report.json,2026-12-24 22:35,-
   cce_slice,sdf,SS,func,cce_slice/cce_slice_slow.sdf,49906280,aeee4ec120aed689,build/handoff/logs/cce_slice/sdf_slow.log,2026-12-25 01:54,same
   cce_slice,liberty,TT,-,cce_slice/cce_slice_typical.lib,356036,92d25723476d362f,build/cce_slice/logs/10_lib_typical.log,2026-12-24 22:21,-
   cce_slice,spef,TT,-,cce_slice/cce_slice_typical.spef,72449323,40a168c2accdf857,build/signoff/cce_slice/report.json,2026-12-24 22:35,-
   cce_slice,sdf,TT,func,cce_slice/cce_slice_typical.sdf,49823986,2165db3c66e365ba,build/handoff/logs/cce_slice/sdf_typical.log,2026-12-25 01:55,same
   cce_slice,liberty,FF,-,cce_slice/cce_slice_fast.lib,355843,1ff8a738dd8d34fd,build/cce_slice/logs/10_lib_fast.log,2026-12-24 22:21,-
   cce_slice,spef,FF,-,cce_slice/cce_slice_fast.spef,72449323,40a168c2accdf857,build/signoff/cce_slice/report.json,2026-12-24 22:35,-
   cce_slice,sdf,FF,func,cce_slice/cce_slice_fast.sdf,49748201,44a85c551c10e624,build/handoff/logs/cce_slice/sdf_fast.log,2026-12-25 01:56,same
   cce_slice,sdc,-,func,cce_slice/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-24 21:41,same
   cce_slice,sdc,-,func shift,cce_slice/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-24 21:41,-
   cce_slice,sdc,-,func shift,cce_slice/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice,sdc,-,shift,cce_slice/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-24 21:41,same
   cce_slice,timing,all,all,cce_slice/timing_summary.csv,1354,51cf54947f551255,build/signoff/cce_slice/report.json,2026-12-24 22:35,-
   cce_slice_eco,gds,-,-,cce_slice_eco/cce_slice.gds,70790928,86b1ac062ee55b2c,build/cce_slice_eco/logs/9_gds.log,2026-12-24 23:08,same
   cce_slice_eco,lef,-,-,cce_slice_eco/cce_slice.lef,85532,69c0f09c15610fab,build/cce_slice_eco/logs/10_lef.log,2026-12-24 23:08,-
   cce_slice_eco,netlist,-,-,cce_slice_eco/cce_slice.v,14178108,76447ea67118275e,build/cce_slice_eco/logs/8_final.log,2026-12-24 23:07,-
   cce_slice_eco,pg_netlist,-,-,cce_slice_eco/cce_slice_pg.v,13332409,63fe44badd875a2a,build/cce_slice_eco/logs/8_final.log,2026-12-24 23:07,-
   cce_slice_eco,liberty,SS,-,cce_slice_eco/cce_slice_slow.lib,356493,ce8197e7c8e17bc4,build/cce_slice_eco/logs/10_lib_slow.log,2026-12-24 23:08,-
   cce_slice_eco,spef,SS,-,cce_slice_eco/cce_slice_slow.spef,72973586,902ef5b35e210a96,build/signoff/cce_slice_eco/report.json,2026-12-24 23:25,-
   cce_slice_eco,sdf,SS,func,cce_slice_eco/cce_slice_slow.sdf,50002559,d94062b13b78bf65,build/handoff/logs/cce_slice_eco/sdf_slow.log,2026-12-25 01:56,same
   cce_slice_eco,liberty,TT,-,cce_slice_eco/cce_slice_typical.lib,356036,f090734efbcbb6f8,build/cce_slice_eco/logs/10_lib_typical.log,2026-12-24 23:08,-
   cce_slice_eco,spef,TT,-,cce_slice_eco/cce_slice_typical.spef,72973586,902ef5b35e210a96,build/signoff/cce_slice_eco/report.json,2026-12-24 23:25,-
   cce_slice_eco,sdf,TT,func,cce_slice_eco/cce_slice_typical.sdf,49920401,6e769e314ebb74bb,build/handoff/logs/cce_slice_eco/sdf_typical.log,2026-12-25 01:57,same
   cce_slice_eco,liberty,FF,-,cce_slice_eco/cce_slice_fast.lib,355843,8216771bb3454646,build/cce_slice_eco/logs/10_lib_fast.log,2026-12-24 23:09,-
   cce_slice_eco,spef,FF,-,cce_slice_eco/cce_slice_fast.spef,72973586,902ef5b35e210a96,build/signoff/cce_slice_eco/report.json,2026-12-24 23:25,-
   cce_slice_eco,sdf,FF,func,cce_slice_eco/cce_slice_fast.sdf,49844416,ac7a03f26a00d739,build/handoff/logs/cce_slice_eco/sdf_fast.log,2026-12-25 01:57,same
   cce_slice_eco,sdc,-,func,cce_slice_eco/sdc/constraints/cce_slice.func.sdc,746,734714f781016645,-,2026-12-24 21:41,same
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/constraints/cce_slice.ports.sdc,1182,c4a9d00de8638de7,-,2026-12-24 21:41,-
   cce_slice_eco,sdc,-,func shift,cce_slice_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   cce_slice_eco,sdc,-,shift,cce_slice_eco/sdc/constraints/cce_slice.shift.sdc,752,a2f4eef38185b34e,-,2026-12-24 21:41,same
   cce_slice_eco,timing,all,all,cce_slice_eco/timing_summary.csv,1370,8845bd4d9043ee31,build/signoff/cce_slice_eco/report.json,2026-12-24 23:25,-
   cce_slice_eco,eco_cells,-,-,cce_slice_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-24 23:09,-
   pukeko_cce,gds,-,-,pukeko_cce/pukeko_cce.gds,148731086,1da505aa4a6c33f7,build/pukeko_cce/logs/9_gds.log,2026-12-25 00:40,same
   pukeko_cce,lef,-,-,pukeko_cce/pukeko_cce.lef,563496,663a76a0b47dbed9,build/pukeko_cce/logs/10_lef.log,2026-12-25 00:40,-
   pukeko_cce,netlist,-,-,pukeko_cce/pukeko_cce.v,15249984,f25a1c711a5b03c8,build/pukeko_cce/logs/8_final.log,2026-12-25 00:38,-
   pukeko_cce,pg_netlist,-,-,pukeko_cce/pukeko_cce_pg.v,9144691,e0af174e81326d9e,build/pukeko_cce/logs/8_final.log,2026-12-25 00:38,-
   pukeko_cce,liberty,SS,-,pukeko_cce/pukeko_cce_slow.lib,1364997,d8390ceb011a6053,build/pukeko_cce/logs/10_lib_slow.log,2026-12-25 00:40,-
   pukeko_cce,spef,SS,-,pukeko_cce/pukeko_cce_slow.spef,72524667,6cb866885c97429a,build/signoff/pukeko_cce/report.json,2026-12-25 01:25,-
   pukeko_cce,sdf,SS,func,pukeko_cce/pukeko_cce_slow.sdf,51910918,f7511b1d5faf7b64,build/handoff/logs/pukeko_cce/sdf_slow.log,2026-12-25 01:58,same
   pukeko_cce,liberty,TT,-,pukeko_cce/pukeko_cce_typical.lib,1363601,a2b390759f8ed83d,build/pukeko_cce/logs/10_lib_typical.log,2026-12-25 00:41,-
   pukeko_cce,spef,TT,-,pukeko_cce/pukeko_cce_typical.spef,72524667,6cb866885c97429a,build/signoff/pukeko_cce/report.json,2026-12-25 01:25,-
   pukeko_cce,sdf,TT,func,pukeko_cce/pukeko_cce_typical.sdf,51836732,df2684ce64dec493,build/handoff/logs/pukeko_cce/sdf_typical.log,2026-12-25 01:58,same
   pukeko_cce,liberty,FF,-,pukeko_cce/pukeko_cce_fast.lib,1361570,2be4859a2ded16b2,build/pukeko_cce/logs/10_lib_fast.log,2026-12-25 00:41,-
   pukeko_cce,spef,FF,-,pukeko_cce/pukeko_cce_fast.spef,72524667,6cb866885c97429a,build/signoff/pukeko_cce/report.json,2026-12-25 01:25,-
   pukeko_cce,sdf,FF,func,pukeko_cce/pukeko_cce_fast.sdf,51766843,0fd4b6c4fe918f28,build/handoff/logs/pukeko_cce/sdf_fast.log,2026-12-25 01:58,same
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-24 21:41,same
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-24 21:41,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-24 21:41,-
   pukeko_cce,sdc,-,func,pukeko_cce/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-24 21:41,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-24 21:41,-
   pukeko_cce,sdc,-,func shift,pukeko_cce/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce,sdc,-,shift,pukeko_cce/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-24 21:41,same
   pukeko_cce,timing,all,all,pukeko_cce/timing_summary.csv,1354,c2c915319082bddd,build/signoff/pukeko_cce/report.json,2026-12-25 01:25,-
   pukeko_cce_eco,gds,-,-,pukeko_cce_eco/pukeko_cce.gds,149086980,288b8dbf35dfdd7c,build/pukeko_cce_eco/logs/9_gds.log,2026-12-25 00:41,same
   pukeko_cce_eco,lef,-,-,pukeko_cce_eco/pukeko_cce.lef,563496,663a76a0b47dbed9,-,2026-12-25 00:43,-
   pukeko_cce_eco,netlist,-,-,pukeko_cce_eco/pukeko_cce.v,15249984,f25a1c711a5b03c8,-,2026-12-25 00:41,-
   pukeko_cce_eco,pg_netlist,-,-,pukeko_cce_eco/pukeko_cce_pg.v,9144691,e0af174e81326d9e,-,2026-12-25 00:41,-
   pukeko_cce_eco,liberty,SS,-,pukeko_cce_eco/pukeko_cce_slow.lib,1364998,160198243f68f3ee,build/pukeko_cce_eco/logs/10_lib_slow.log,2026-12-25 00:42,-
   pukeko_cce_eco,spef,SS,-,pukeko_cce_eco/pukeko_cce_slow.spef,72524667,46a001df89c4b916,build/signoff/pukeko_cce_eco/report.json,2026-12-25 01:29,-
   pukeko_cce_eco,sdf,SS,func,pukeko_cce_eco/pukeko_cce_slow.sdf,51911026,b95e6d96170df383,build/handoff/logs/pukeko_cce_eco/sdf_slow.log,2026-12-25 01:59,same
   pukeko_cce_eco,liberty,TT,-,pukeko_cce_eco/pukeko_cce_typical.lib,1363602,bdb31c5e07396c2b,build/pukeko_cce_eco/logs/10_lib_typical.log,2026-12-25 00:42,-
   pukeko_cce_eco,spef,TT,-,pukeko_cce_eco/pukeko_cce_typical.spef,72524667,46a001df89c4b916,build/signoff/pukeko_cce_eco/report.json,2026-12-25 01:29,-
   pukeko_cce_eco,sdf,TT,func,pukeko_cce_eco/pukeko_cce_typical.sdf,51836734,336a5cff4fdc604f,build/handoff/logs/pukeko_cce_eco/sdf_typical.log,2026-12-25 01:59,same
   pukeko_cce_eco,liberty,FF,-,pukeko_cce_eco/pukeko_cce_fast.lib,1361571,02ae222830bef6e5,build/pukeko_cce_eco/logs/10_lib_fast.log,2026-12-25 00:43,-
   pukeko_cce_eco,spef,FF,-,pukeko_cce_eco/pukeko_cce_fast.spef,72524667,46a001df89c4b916,build/signoff/pukeko_cce_eco/report.json,2026-12-25 01:29,-
   pukeko_cce_eco,sdf,FF,func,pukeko_cce_eco/pukeko_cce_fast.sdf,51766843,1498ee0c35f2fd3a,build/handoff/logs/pukeko_cce_eco/sdf_fast.log,2026-12-25 02:00,same
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.func.sdc,851,aeffca1daa80d54d,-,2026-12-24 21:41,same
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.common.sdc,1869,9f4998beb857a0a8,-,2026-12-24 21:41,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.budgets.sdc,2505,64ca16a665da5753,-,2026-12-24 21:41,-
   pukeko_cce_eco,sdc,-,func,pukeko_cce_eco/sdc/constraints/pukeko_cce.resets.sdc,1035,da3e6058ee834c3a,-,2026-12-24 21:41,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.crossings.sdc,2138,948a64d0516db2d8,-,2026-12-24 21:41,-
   pukeko_cce_eco,sdc,-,func shift,pukeko_cce_eco/sdc/opt/signoff/sdc.tcl,7067,b2911811c04aff11,-,2026-12-23 19:32,-
   pukeko_cce_eco,sdc,-,shift,pukeko_cce_eco/sdc/constraints/pukeko_cce.shift.sdc,1923,8c74979c15751de9,-,2026-12-24 21:41,same
   pukeko_cce_eco,timing,all,all,pukeko_cce_eco/timing_summary.csv,1354,c2c915319082bddd,build/signoff/pukeko_cce_eco/report.json,2026-12-25 01:29,-
   pukeko_cce_eco,eco_cells,-,-,pukeko_cce_eco/eco_cells.txt,10008,6b50f20c605c9a51,build/cce_slice_eco/logs/eco_cells.log,2026-12-24 23:09,-
