# ============================================================================
# conftest.py : import path of the bit-exact model
# ============================================================================

import os
import sys

MODEL = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))), "model")
sys.path.insert(0, MODEL)
