651a579dd12282a57fb4970ac3387547c2a5d7d11ae7fbb92fd62ae5dd3b987f  build/eco/snook_sod/6_final.odb
3f16dfaae86f47a90c9ec3d396f4218effff15a9c516ce7f04fea5bc6d9d1974  build/eco/snook_sod/6_final.def
816f31a00913deccea047d7c5ea0fec8e2072aef1164c03609e46db0b0eaba5b  build/eco/snook_sod/6_final.v
d74c81c65778e55280101cc561d147762bb557cf636fd1738efb7e305f54de74  build/eco/snook_sod/6_final.sdc
