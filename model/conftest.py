import os

# The hand-worked values in test_model.py are for ANGLE_BITS 6; the arithmetic is
# the same at every width, so the model is checked there.
os.environ["CPE_ANGLE_BITS"] = "6"
