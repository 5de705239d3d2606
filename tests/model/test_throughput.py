# ==============================================================================
# test_throughput.py    Bank and port schedule estimate
# ==============================================================================

import pytest

from wetherby_model import estimate_throughput, reached_target, transmit_figure

CASES = [(fanout, pattern) for fanout in (1, 2, 3, 4, 8) for pattern in ("1", "5", "random")]
CASES.append((3, "alternating"))


@pytest.mark.parametrize("fanout, pattern", CASES)
def test_receive_rate_reaches_min_of_one_and_two_over_fanout(fanout, pattern):
    measured = estimate_throughput(fanout, pattern)
    assert reached_target(measured, min(1.0, 2.0 / fanout)), measured


# ------------------------------------------------------------------------------
# Sign-off figures above fanout two
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("seed", (1, 2, 3))
@pytest.mark.parametrize("fanout", (3, 4))
def test_transmit_figure_reaches_the_bound(fanout, seed):
    figure = transmit_figure(fanout, "random", seed=seed)
    assert figure >= 2000 // fanout, figure


# Without the write buffer's head in the choice, a port that starts in the
# bank of a forced write loses a cycle, and fanout three falls to about 665.4
# per kcycle over 40,000 cycles.
def test_fanout_three_misses_with_the_stream_rule_alone():
    figures = [transmit_figure(3, "random", window=40000, seed=seed, rule="stream")
               for seed in (1, 2, 3)]
    assert max(figures) < 666, figures


def test_alternating_lengths_need_the_stream_rule():
    # Figures of the review case: 7 beats in 11 cycles or 0.656 against 0.667.
    measured = estimate_throughput(3, "alternating", rule="oldest")
    assert measured < 0.66


def test_full_rate_at_fanout_two_is_one_beat_per_cycle():
    assert estimate_throughput(2, "random", window=7000) == 1.0
