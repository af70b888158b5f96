dff6173a8c706d34b0818419849a5229f0bef26f336e4ba3233713aa7d07e4cf  5_final.def
