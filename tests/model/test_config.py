"""Host packets and the configuration decoder"""

from rpe_model import config


def feed(decoder, words):
    outcomes = []
    for data, last in words:
        outcomes.extend(decoder.feed(data, last))
    return outcomes


def kinds(outcomes):
    return [outcome[0] for outcome in outcomes if outcome[0] in ("complete", "drop")]


def test_rail_settings_round_trip():
    settings = config.RailSettings(enable=1, trace=1, threshold=24, gate=10, row_origin=-8448,
                                   row_pitch=51, column_origin=-8192, column_pitch=20,
                                   profile_origin=-12288, pitch_shift=6, outlier_gate=768,
                                   columns_per_mm=3277, crown_low=-3840, crown_high=3840,
                                   gauge_band=512, design_gauge_point=9197)
    outcomes = feed(config.Decoder(), config.rail_packet(1, settings))
    assert outcomes[-1][0] == "complete" and outcomes[-1][1] == 0x11
    assert config.RailSettings.from_words(outcomes[-1][2]) == settings


def test_pitch_shift_above_eight_counts_as_eight():
    words = config.RailSettings(pitch_shift=8).words()
    words[3] |= 0xF << 16
    assert config.RailSettings.from_words(words).pitch_shift == 8


def test_malformed_packets_are_dropped_and_the_next_header_is_found():
    decoder = config.Decoder()
    good = config.sample_packet(config.InertialSample((1, 2, 3), 4))
    stream = [(config.header(0x55, 1), False), (0, True)]
    stream += [(config.header(0x10, 6), False)] + [(0, False)] * 5 + [(0, True)]
    stream += [(config.header(0x20, 6), False), (0, False), (0, True)]
    stream += [(config.header(0x30, 4), False)] + [(0, False)] * 4 + [(0, True)]
    stream += good
    outcomes = feed(decoder, stream)
    assert kinds(outcomes) == ["drop", "drop", "drop", "drop", "complete"]
    assert [outcome[1] for outcome in outcomes if outcome[0] == "drop"] == \
        ["type", "length", "last", "last"]


def test_tlast_on_a_header_drops_it():
    outcomes = feed(config.Decoder(), [(config.header(0x30, 4), True)]
                    + config.sample_packet(config.InertialSample()))
    assert kinds(outcomes) == ["drop", "complete"]


def test_profile_words_come_out_in_order():
    points = [(index, -index) for index in range(512)]
    outcomes = feed(config.Decoder(), config.profile_packet(0, points))
    words = [outcome for outcome in outcomes if outcome[0] == "word"]
    assert len(words) == 512
    assert words[5][3] == (5 << 16) | 0xFFFB
