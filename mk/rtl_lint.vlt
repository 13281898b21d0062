`verilator_config

// Register writes keep only the bits each register defines
lint_off -rule UNUSEDSIGNAL -file "*rtl/register_file.sv" -match "*access_write_data*"

// N is a multiple of 4 and at most 256, so only N / 4 modulo 64 counts groups
lint_off -rule UNUSEDSIGNAL -file "*rtl/hidden_ingress.sv" -match "*cfg_tokens*"

// Only lane 0 qualifies a logit row, the other lanes give their results in the same cycle
lint_off -rule UNUSEDSIGNAL -file "*rtl/xent_shard.sv" -match "*result_valid*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/xent_shard.sv" -match "*result_token*"

// Scan chains are stitched in the layout flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/xent_shard.sv" -match "*scan_in*"

// The exchange paths read only their own fields of the bank row
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge_unit.sv" -match "*exchange_bank_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/gradient_unit.sv" -match "*exchange_bank_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/statistics_unit.sv" -match "*accumulate_rdata*"

// Class tests look at the exponent field alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/merge_unit.sv" -match "*'value'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/statistics_unit.sv" -match "*'value'*"

// Statistics are complete after every column group, so the last group needs no mark
lint_off -rule UNUSEDSIGNAL -file "*rtl/statistics_unit.sv" -match "*row_group_last*"

// The delay lines' stage taps are read only where a fold is searched by token
lint_off -rule PINCONNECTEMPTY -file "*rtl/merge_unit.sv" -match "*stage_*"

// Row width is fixed at eight lanes, the lanes above LANES have no column
lint_off -rule UNUSEDSIGNAL -file "*rtl/xent_shard.sv" -match "*prefetch_row*"

// Each pipeline step reads only its own fields of the shared lane tag
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane.sv" -match "*early_tag*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane.sv" -match "*step_tag*"

// The hidden bit of a rounded or normalized significand is implied
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane_accumulate.sv" -match "*incremented*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/gradient_round.sv" -match "*stage2_normalized*"

// Each accumulator word loads on a gated clock of its own; the bits keep one vector name for the slice placement
lint_off -rule MULTIDRIVEN -file "*rtl/lane_accumulate.sv" -match "*acc_q*"
