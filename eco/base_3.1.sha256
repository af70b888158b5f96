74e2b1433f965043daee3cc297a3edbef13334e9ee9e0c375c2a0cf2ac24e4af  5_final.def
