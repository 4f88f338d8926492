import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

import gen_top_cases as cases  # noqa: E402
from henan import ldpc  # noqa: E402

BURST = 1184
DECODE = cases.decode_frames(4)


def test_lowest_free_decoder_in_detection_order():
    requests = [(100, 1, 1200), (101, 3, 1201), (105, 0, 1205), (110, 2, 1210)]
    assert cases.claim_decoders(requests, DECODE) == [0, 1, 2, 3]


def test_claim_ends_after_the_last_load_word():
    end = 1200
    requests = [(100, 0, end), (101, 1, end + 4), (end + cases.LOAD_TAIL_FRAMES, 2, 2 * end)]
    assert cases.claim_decoders(requests, DECODE) == [0, 1, 0]
    requests[2] = (end + cases.LOAD_TAIL_FRAMES - 1, 2, 2 * end)
    assert cases.claim_decoders(requests, DECODE) == [0, 1, 2]


def held_output_requests():
    first_end = 8 + BURST
    second_end = first_end + BURST
    return [(40, 0, first_end), (first_end + 36, 0, second_end),
            (first_end + 120, 1, second_end + 80), (first_end + 125, 2, second_end + 84),
            (first_end + 130, 3, second_end + 88), (second_end + 40, 0, second_end + BURST)]


def test_burst_lost_when_every_decoder_is_claimed_or_full():
    requests = held_output_requests()
    release = requests[-1][0] + 2
    assert cases.claim_decoders(requests, DECODE, release) == [0, 0, 1, 2, 3, None]


def test_burst_taken_once_the_output_runs():
    requests = held_output_requests()
    assert cases.claim_decoders(requests, DECODE) == [0, 0, 1, 2, 3, 0]


def test_pilot_on_an_open_slot_is_a_case_error():
    with pytest.raises(AssertionError):
        cases.claim_decoders([(100, 0, 1200), (300, 0, 1500)], DECODE)


def first_converged(trace):
    return [n for n, (satisfied, layers) in enumerate(trace, 1) if satisfied and not layers][0]


def test_replay_converges_with_the_decoder():
    llrs = ldpc.channel_llrs(ldpc.encode(np.zeros(ldpc.INFO_BITS, dtype=np.int64)), 2.0, 5)
    _, iterations, ok = ldpc.decode(llrs, 10, True)
    assert ok
    assert first_converged(cases.quiet_changes(llrs, 10)) == iterations


def test_quiet_change_in_an_iteration_whose_reads_pass():
    llrs = np.full(ldpc.CODE_BITS, ldpc.CHANNEL_SCALE)
    llrs[[1343, 55, 1518]] = [-47, -30, -1]
    trace = cases.quiet_changes(llrs, 8)
    assert trace[2] == (True, [2])
    assert first_converged(trace) == ldpc.decode(llrs, 8, True)[1] == 5


def order_scenario(partner_burst=False):
    scenario = cases.Scenario("order", samples=160, noise_seed=7, noise_gain=1)
    pilot = cases.rx.make_burst(ldpc.encode(np.zeros(ldpc.INFO_BITS, dtype=np.int64)))[:cases.rx.PILOT_LENGTH]
    scenario.place(25, 40, pilot, cases.FLAG_PILOT_ONLY)
    if partner_burst:
        scenario.place(57, 100, pilot, cases.FLAG_PILOT_ONLY)
    scenario.search()
    return scenario


def test_order_change_job_holds_the_pilot():
    count = cases.order_change_job(order_scenario(), 25)
    assert count % 32 == 25
    assert count - cases.rx.WINDOW <= 40 <= count - cases.rx.PILOT_LENGTH


def test_order_change_needs_noise_on_the_partner():
    with pytest.raises(AssertionError):
        cases.order_change_job(order_scenario(partner_burst=True), 25)


def test_order_change_needs_a_carrier_below_31():
    with pytest.raises(ValueError):
        cases.order_change_job(order_scenario(), 31)
