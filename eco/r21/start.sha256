926a0aad915b3d450ea29c3646170382367d8e3a7f01c5b65b8d248649d75546  build/r21_base/final.def
