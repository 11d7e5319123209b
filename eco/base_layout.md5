7b59816d2f300fc35f0252344b42d5b8  build/acl_top/6_final.def
d7bbc0e564e3f8449a6f8cc2d1c5e3b2  build/acl_top/6_final.v
