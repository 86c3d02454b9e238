# Release 1.1's sources (commit 057dc49): what make's patched copy of release 1.0's sources must hold, file by file.
# Written from that commit's tree with sha256sum; checked after the patches in eco/ are applied (tools/eco.mk).
2e2fb07e53b2ed8efc5a899ba13544e21b4d92832ea131b30f050f697ecafaa5  designs/converter.json
1214587c4f6e7af1e27bc25cc3715e9f12787cabd334f8aed75b4db337bc393b  designs/halibut.json
324e2838de4d3c426e7cec6a563bd5d52d9ed829d7f97b0d63cde63e08f5bcd7  model/halibut_model_pkg.sv
4ca28f14af51c485935b9dfd73226c89d69003eacc2b51dc8fc069dec46267e0  rtl/bank_sram.sv
a8ea409c2a9f92bf882192bc354739fbc09febb68202fdde7a59efa8e2833564  rtl/clock_gate.sv
8be6ecdc3d03f660f269e774c9f3a10a1c59f92275f04b923717139f4f343519  rtl/converter.sv
bccc9eed40f337866daa4315e7b6fe9ee6458fb71ca4b1bbf45466e44331f9cc  rtl/converter_access.sv
65e0b51cd1a44d6f8f80ba8572628c456119be010ee860efd573d7f4f3305489  rtl/converter_address.sv
5a8197f4f152950ed01a539cf70948df991a44de9221ab24cefe8e04add9886f  rtl/converter_bank_stage.sv
edb407bc7eb70c6f572af4962e747c60aee6f94ecbdc62b83de7240d8d9a0905  rtl/converter_clear.sv
9a926b27e335b811a2e298838a1001686c7888adf2eb513ef61ff802a63bdf7c  rtl/converter_delay.sv
538bf6a8212f0b291aa22300958927d4eebb38ea636cd669757b6a634df680e0  rtl/converter_lateral.sv
71f7439f640d73ec43c7bfff9ab1f6c3a075c29cc47a0393f0f2474956e7f30f  rtl/converter_mapper.sv
accef7710dcbf071a1331ddd02b9c9036ab77b30d7adde64f1b0d63395731c60  rtl/converter_packer.sv
7d902c0c1f5c8733d775fa1fa04acd40ca5d5db277d6a3c2b145696ab09513ed  rtl/converter_pkg.sv
68a2dab4ece1602913355757a5d070f715e4275536c011c28dcf9909c57593d3  rtl/converter_radial.sv
7e7328d5456e53c1b7ce32e9d6ed8c0268ec94ff3ba587c6526381288a5cd5c6  rtl/converter_walker.sv
199a1101dce74450064b686457dbfb404dd8d06dc3834cdf64029e1a031f42c2  rtl/halibut.sv
995901bb08482e7fdfcdbca52953e630a4629d269da4b5b7beb145963d13654f  rtl/halibut_access_scheduler.sv
c4f0bf9d1e062a5a808cc8a4c2dabbbcbe698235e940ce4dd573d749c4bfab3b  rtl/halibut_band_control.sv
0648618461d2f6809ce85d881335bd37f752dd7825f28e7f1aeb4501889e83a4  rtl/halibut_beam_port.sv
0e1cbe554010e28ada7edcd3d786cc457c389fa1c329def18bddec1542684ea5  rtl/halibut_config_transfer.sv
4be8c1d46ef213321732c4c86285439007578be4127c351fe857565fc24dfe18  rtl/halibut_partition_port.sv
de2c88876642d0d088f1aa0ce9f56fe4b1066d8e328b99c9ef20f951fc74921c  rtl/halibut_pass_through.sv
ebe50f9a97af78a46c62b802508de29942e94f009f8ff1c4487332b573619c2c  rtl/halibut_persistence.sv
2746c6678ac6d6a4cdb87e2395c92241f4484364a7de5213caaa62363f57904a  rtl/halibut_pixel_stream.sv
2249722adcd6f662c4a9e9cd49d6c3d3d118b7a3236807c32088e9df385be753  rtl/halibut_pkg.sv
5d6cd7a9ac89042198b8933050dfde678fac4c29ca87ff76bd0b6537e90bbf87  rtl/halibut_registers.sv
967b73254ba7af4d79cd0abdf19d65bdb015edeb184ab5d87642efacf102a7b2  rtl/halibut_ring_node.sv
a58c1ac270a5fe0fafecb937e87bd6e54fa48e667561b887d37e2cffde997995  rtl/halibut_segment_gather.sv
bae62e95277e031a0def786d158d24d38a463f20fcef040e9b62ba5642ccf403  rtl/halibut_segment_queue.sv
01de002edb180375478a4e42e3878470ff627e8260913454587faf29aa4b7b2c  rtl/halibut_status_snapshot.sv
06d8febfa353786191863fa55a5ffcebc564536d06cd3857ba86846d17c9ccfe  rtl/reset_sync.sv
12bba3b3f2acb2a2e01c9936824263c43b4be10c90d8b65ac1575328d19175b3  rtl/row_store_sram.sv
11eaea61f64d0428b1b5e66f3f4239970c2a7ad6d02dd0bdc9d71f4fa0783443  rtl/sync_2ff.sv
b3ae16f6db0f41d40d3742d9a259a950b878b8065322fb4137839c1aaa129973  tb/converter_tb.sv
dc83a201d6fa99cacc3f79f3f18fa4f724a410d973ee8e4b27ed728e35e3e4de  tb/halibut_tb.sv
f7f0961c57fe9a7933c7cef98687277ff69216ebe50e1df22d9e85965b623fdb  tb/halibut_tb_pkg.sv
