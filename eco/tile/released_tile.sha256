e57b4dfc6e422ad54fbccbdf2f116b5d2aa716f44e6512515b344ae23aa725df  build/flow/results/asap7/snook_tile/base/6_final.odb
73d3ed070a2477a8b389a3fcc22a86805e1bf65e99b808b4d33dc42a0e0743a5  build/flow/results/asap7/snook_tile/base/6_final.def
6c9634cde7ada1b5972641b3e0ae6dfafb1681ffa85ec4725cba44559109ef7c  build/flow/results/asap7/snook_tile/base/6_final.v
117ebe5f430c65f4306140e95103916148e0e314934de289fc1f27f24244e2cf  build/flow/results/asap7/snook_tile/base/6_final.sdc
