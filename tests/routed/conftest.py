# ============================================================================
# conftest.py : fixtures of the routed-design checks
# ============================================================================

import pytest

from routed_design import Design


@pytest.fixture
def design():
    return Design()
