file,view,corner_or_mode,bytes,sha256,source_date_epoch
wombat_ppe.gds,GDS,all,49349910,e8b5ceed0960e95ce8215435e36dfdd75f408e8e73c97debd8dee4d972c470e8,1797852589
wombat_ppe.lef,LEF abstract,all,43926,3066161d9c0a63222f6f92f7e174b01d157f9da58ad1017c3782cb5d62621fab,
wombat_ppe.v,netlist,all,8193344,5b88634997bced0f762ac1cf6df93bc8b6f91c77d797a797f0eb11a1f931f7ec,
wombat_ppe_pg.v,netlist with supply pins,all,11426515,a6b44c7951d9bf5a9913b7c6b8a7a20271bc39b12acb60f20e08cb4794ec9ae1,
wombat_ppe_slow.lib,Liberty timing model,slow,204367,6377714a0996a05d9823d3d2d875b16c4fe6a21a4eb0d899c413552c1aaa9306,
wombat_ppe_slow.spef,parasitics,slow,41724550,98db1f67f78a0d351e3bcd3dc2e0869f27468d12b7ba37e66da47f20a25f8064,1797852589
wombat_ppe_typ.lib,Liberty timing model,typ,204365,5e5bb9b46d651f811805a612ae5df9f070cd14a4e9b3da3e619cb2d965d7ac3d,
wombat_ppe_typ.spef,parasitics,typ,41735535,f3a18a3e1298aca27755ff04cbf852dfb4b1ee19e34475c590eafe31a221e1e1,1797852589
wombat_ppe_fast.lib,Liberty timing model,fast,204367,bc61a8404ca48b4cd6d7914114db39537ed287a3bbdbbbf0216ff6cf2a07175a,
wombat_ppe_fast.spef,parasitics,fast,41752372,14f3b469b2b57c3c97bcc0ef4d4b2c6769d78eadba4ff68f5e5fc108c319a2e7,1797852589
wombat_ppe_func.sdc,constraints,func,112437,616b58bdb83b0936a5ad939cab8d4803246758f6d181b679f84002c1b7e70f8e,
wombat_ppe_shift.sdc,constraints,shift,120387,0038ad89650919f9bd16e5f5a6fc2c8883ff33d8b16b62b13d4fc99bd479da62,
wombat_ppe_bist.sdc,constraints,bist,112437,629d10f759078ebeb91e7da0276aac14b3a30a5db7e050700eb5840bfb474064,
wombat_ppe_sky130.v,sky130 reference netlist,sky130,3790590,852cb54b6d1015fb305e85bba74bf1bc35aaf6d2559c37f6a5cc7df3e118ed17,
wombat_ppe_sky130.sdc,sky130 reference constraints,sky130,86356,4ed957b6b92ec124b2eb1ba371ea45c31b1df2ffe347ec2369a88d8e2ece9960,
port_table.rst,port table,all,23945,260b4322c17652cebae29f2d18be4e620b5c2761426532bbb07e57a15c184624,
