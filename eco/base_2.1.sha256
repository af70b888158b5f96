30e061a052be63ea0a89b5316edbf3ccdc6f1bba604a2175c39229cfdcb41a8c  5_final.def
