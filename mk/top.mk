# Layout stages of the trial top
