23cf835a50664a1e9d265b28488e06d66e559ad934f66a2679e1a9c8029a1472  build/r13/final.def
