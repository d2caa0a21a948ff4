file,view,corner_or_mode,bytes,sha256,source_date_epoch
wombat_ppe.gds,GDS,all,46907824,e89d37746b65ef0de7c370144bb31d5377997dafcb16735cb7bf73b3eacffd2b,1797876592
wombat_ppe.lef,LEF abstract,all,43698,fb523a7d1e14820dae0a01482747ba19a6336e58e7355987623ecdbd9770505d,
wombat_ppe.v,netlist,all,7846993,dbd3b0a88931338c2f97c0f0fabe6109c26a29a0e3d96c782b0edec23eae57a3,
wombat_ppe_pg.v,netlist with supply pins,all,10822170,f84b084244f595388b4caf023e09173b48302d5a2ba026fc21f7978b14ee477c,
wombat_ppe_slow.lib,Liberty timing model,slow,204367,a89b9dbe50351f2e727ec9e98de397a6670a6100a1c575a5239450ebe8ecb003,
wombat_ppe_slow.spef,parasitics,slow,39247783,882c22dfd4445bc6a1d44790f5a7081b9c3a16d1cab145b33fe6df6b3ee2100b,1797876592
wombat_ppe_typ.lib,Liberty timing model,typ,204365,48bb77e18e2f25ffd107beaf8cab1cf7dca7351b6511ea2ca60a8251af77ec6b,
wombat_ppe_typ.spef,parasitics,typ,39258304,07f67f497a1889e806e7f76c474ba12c660d36060d64a8b2a468144cb4168d30,1797876592
wombat_ppe_fast.lib,Liberty timing model,fast,204369,04236ae2156575366d3700406afbad6e38ec215ee267a4fc26187b30b59268b1,
wombat_ppe_fast.spef,parasitics,fast,39275286,97a3b59daf07c97ba7a9d777766e987eeb18b681879f4a68682f66e2430eeb3b,1797876592
wombat_ppe_func.sdc,constraints,func,112437,73e31e55da00dddf47423955dfb4f67ad2f93abc3524a9af4a56550bbb478c63,
wombat_ppe_shift.sdc,constraints,shift,108099,cd64a7d48c4f9fa4caf9032a0852d654d42cf2e5602aec9fe9716e34f197b47e,
wombat_ppe_bist.sdc,constraints,bist,112437,9a8e9a9ee55d1957a5c9de7cf4c808a6aa958252bc2291eaeac95517124330d6,
wombat_ppe_sky130.v,sky130 reference netlist,sky130,3836460,47d591831532d3f0b9864806794e619c90a02270b30ddaf99e6b9171d743e19c,
wombat_ppe_sky130.sdc,sky130 reference constraints,sky130,86356,4ed957b6b92ec124b2eb1ba371ea45c31b1df2ffe347ec2369a88d8e2ece9960,
port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624,
