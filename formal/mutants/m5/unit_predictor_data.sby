[options]
mode prove

[engines]
smtbmc z3

[script]
read_slang ../../gold/fmc_pkg.sv ../../gold/fmc_predictor.sv ../../gate/fmc_predictor.sv --top gold_fmc_predictor --top gate_fmc_predictor
proc
opt_clean
async2sync
equiv_make -blacklist equiv_blacklist.txt gold_fmc_predictor gate_fmc_predictor predictor_equiv
hierarchy -top predictor_equiv
equiv_simple -seq 5
equiv_induct
equiv_status -assert
equiv_remove

[files]
equiv_blacklist.txt
