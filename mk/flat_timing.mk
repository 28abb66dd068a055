# Flat timing of the trial top against its timing through the block models
