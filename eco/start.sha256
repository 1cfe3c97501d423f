37910a0b6862dc1a3798478a5ebf513089ace9938c5675b51665a3592b1ecd7e  build/quetzal_dts/routed.def
