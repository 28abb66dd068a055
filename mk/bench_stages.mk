# Testbench at both register-stage settings, and its checks on designs one stage off
