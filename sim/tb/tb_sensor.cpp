// Sensor link model

#include "tb_sensor.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

#include "tb_report.h"

namespace {

const uint16_t SYNC_WORDS[3] = {0xFFF, 0x000, 0x000};
const uint16_t START_CODE = 0x800;
const uint16_t END_CODE = 0x900;
const uint16_t FILLER_CODE = 0x555;
const int LOOKAHEAD_BITS = 256;

}  // namespace

int sensor_row_words(int h_active) {
    return 4 + 1 + (h_active + LANES - 1) / LANES + 4;
}

uint16_t sensor_word(const Case& test, int lane, const Plane& codes, int row, int exposure, int word,
                     int pixel_words) {
    int nominal_words = (test.geometry.h_active + LANES - 1) / LANES;
    if (pixel_words < 0)
        pixel_words = nominal_words;
    if (word < 3)
        return SYNC_WORDS[word];
    if (word == 3)
        return START_CODE;
    if (word == 4)
        return uint16_t((exposure << 11) | (row & 0x7FF));
    word -= 5;
    if (word < pixel_words) {
        if (word >= nominal_words)
            return FILLER_CODE;
        int x = word * LANES + lane;
        if (x >= test.geometry.h_active) {
            std::fprintf(stderr, "sensor: H_ACTIVE %d is not a multiple of 3, which the link format leaves open\n",
                         test.geometry.h_active);
            std::exit(2);
        }
        return codes[size_t(row) * test.geometry.h_active + x];
    }
    word -= pixel_words;
    return word < 3 ? SYNC_WORDS[word] : END_CODE;
}

Sensor::Sensor(int camera, const Case& test, uint32_t seed)
    : camera_(camera), test_(test), random_(0x9E3779B97F4A7C15ull * (seed + 1)),
      sending_(!test.camera[camera].start_at_fsync) {
    const CameraSetup& setup = test.camera[camera];

    // Derive the bit period from the sensor's own clock
    ui_ps_ = 1.0e6 / (300.0 * (1.0 + setup.ppm * 1e-6)) / 2.0;
    t0_ps_ = 5000.0 + uniform(0.0, 2.0 * ui_ps_);
    jitter_ps_ = test.jitter_ps;
    if (jitter_ps_ > 0.4 * ui_ps_) {
        std::fprintf(stderr, "sensor %d: jitter %.0f ps is more than 0.4 UI\n", camera, jitter_ps_);
        std::exit(2);
    }

    // Size the line in sensor bits: 6 bits per core cycle at 600 Mb/s
    line_bits_ = int64_t(test.geometry.h_total) * 6;
    row_words_ = sensor_row_words(test.geometry.h_active);
    row_bits_ = int64_t(row_words_) * 12;

    // Keep this camera's broken rows. A longer row runs into the idle gap after it, which only the
    // SPD row has.
    altered_ = test.altered_rows(camera);
    for (const Event* event : altered_)
        if (event->kind == EventKind::RowLength && event->exposure == 0 && event->pixel_words > 0) {
            std::fprintf(stderr, "sensor %d: a longer LPD row would run into the SPD row\n", camera);
            std::exit(2);
        }
    if (line_bits_ % 12) {
        std::fprintf(stderr, "sensor %d: H_TOTAL %d is odd, so a line is not a whole number of words\n", camera,
                     test.geometry.h_total);
        std::exit(2);
    }
    if (2 * row_bits_ > line_bits_ || line_bits_ < 4 * LOOKAHEAD_BITS) {
        std::fprintf(stderr, "sensor %d: two rows of %lld bits do not fit a line of %lld bits\n", camera,
                     (long long)row_bits_, (long long)line_bits_);
        std::exit(2);
    }

    // Start on idle, or hold every pin low until the first frame sync
    clock_bit_ = 0;
    clock_ps_ = setup.clock_at_fsync ? UINT64_MAX : uint64_t(std::llround(edge_ps(0) + setup.clock_skew_ps));
    for (int lane = 0; lane < LANES; ++lane) {
        lane_bit_[lane] = -1;
        lane_value_[lane] = 0;
        lane_ps_[lane] = UINT64_MAX;
        if (sending_)
            schedule_lane(lane);
    }
    update_next();
}

void Sensor::start_sending(uint64_t time_ps) {
    // Begin the idle pattern from the next bit, lanes low until then
    sending_ = true;
    int64_t n = int64_t(std::ceil((double(time_ps) - t0_ps_) / ui_ps_)) + 1;
    if (clock_ps_ == UINT64_MAX) {
        clock_bit_ = n + (n & 1);
        clock_ps_ = uint64_t(edge_ps(clock_bit_) + test_.camera[camera_].clock_skew_ps + 0.5);
    }
    for (int lane = 0; lane < LANES; ++lane) {
        lane_bit_[lane] = n;
        lane_value_[lane] = 0;
        schedule_lane(lane);
    }
    update_next();
    report.progress("camera %d sensor starts sending", camera_);
}

int Sensor::bit(int lane, int64_t n) const {
    int idle = (n & 1) == 0;
    if (frames_.empty())
        return idle;

    // Find the frame whose rows cover bit n
    const Frame* frame = nullptr;
    for (auto it = frames_.rbegin(); it != frames_.rend() && it - frames_.rbegin() < 2; ++it)
        if (n >= it->row0_bit) {
            frame = &*it;
            break;
        }
    if (!frame)
        return idle;
    int64_t offset = n - frame->row0_bit;
    int64_t row = offset / line_bits_;
    if (row >= test_.geometry.v_active)
        return idle;
    int64_t position = offset % line_bits_;
    int exposure = int(std::min<int64_t>(position / row_bits_, 1));
    position -= exposure * row_bits_;
    if (frame->case_frame >= 0 && test_.dropped(camera_, frame->case_frame, int(row), exposure))
        return idle;

    // Apply a broken row's pixel word count and changed word
    int index = int(position / 12);
    int pixel_words = row_words_ - 9;
    const Event* changed = nullptr;
    for (const Event* event : altered_)
        if (event->frame == frame->case_frame && event->row == row && event->exposure == exposure) {
            if (event->kind == EventKind::RowLength)
                pixel_words += event->pixel_words;
            else if (event->lane == lane && event->word == index)
                changed = event;
        }
    if (index >= pixel_words + 9)
        return idle;

    // Take the bit, most significant first
    const Plane& codes = exposure == 0 ? test_.lpd[camera_][frame->data_frame] : test_.spd[camera_][frame->data_frame];
    uint16_t word = changed ? changed->value : sensor_word(test_, lane, codes, int(row), exposure, index, pixel_words);
    return (word >> (11 - position % 12)) & 1;
}

void Sensor::schedule_lane(int lane) {
    // Look ahead for the next change, or a no-change wake-up
    int64_t n = lane_bit_[lane] + 1;
    int value = lane_value_[lane];
    int64_t last = lane_bit_[lane] + LOOKAHEAD_BITS;
    while (n < last && bit(lane, n) == value)
        ++n;
    if (n < last)
        value ^= 1;

    // Place the edge half a bit before the clock edge, with skew and eye jitter
    double time = edge_ps(n) - 0.5 * ui_ps_ + test_.camera[camera_].lane_skew_ps[lane];
    if (jitter_ps_ > 0.0 && value != lane_value_[lane])
        time += uniform(-jitter_ps_, jitter_ps_);
    lane_next_bit_[lane] = n;
    lane_next_value_[lane] = value;
    lane_ps_[lane] = uint64_t(std::max(time, 0.0) + 0.5);
}

void Sensor::update_next() {
    next_ps_ = clock_ps_;
    for (int lane = 0; lane < LANES; ++lane)
        next_ps_ = std::min(next_ps_, lane_ps_[lane]);
}

void Sensor::fire(uint64_t time_ps, uint8_t& clock_pin, uint8_t& data_pins) {
    if (time_ps < next_ps_)
        return;
    while (clock_ps_ <= time_ps) {
        clock_pin = (clock_bit_ & 1) == 0;
        ++clock_bit_;
        clock_ps_ = uint64_t(edge_ps(clock_bit_) + test_.camera[camera_].clock_skew_ps + 0.5);
    }
    for (int lane = 0; lane < LANES; ++lane)
        while (lane_ps_[lane] <= time_ps) {
            lane_bit_[lane] = lane_next_bit_[lane];
            lane_value_[lane] = lane_next_value_[lane];
            data_pins = uint8_t((data_pins & ~(1u << lane)) | (unsigned(lane_value_[lane]) << lane));
            schedule_lane(lane);
        }
    update_next();
}

double Sensor::uniform(double low, double high) {
    // Draw from xorshift64*, which is fast enough for one draw per edge
    random_ ^= random_ >> 12;
    random_ ^= random_ << 25;
    random_ ^= random_ >> 27;
    uint64_t value = random_ * 0x2545F4914F6CDD1Dull;
    return low + (high - low) * double(value >> 11) * (1.0 / 9007199254740992.0);
}

void Sensor::fsync_changed(uint64_t time_ps, bool level) {
    last_fsync_ = level;
    if (!level)
        return;
    if (!sending_)
        start_sending(time_ps);

    // Sample on the next rising clock edge, then the synchronizer cycles
    const CameraSetup& setup = test_.camera[camera_];
    int64_t n = int64_t(std::ceil((double(time_ps) - setup.clock_skew_ps - t0_ps_) / ui_ps_));
    if (n & 1)
        ++n;
    while (edge_ps(n) + setup.clock_skew_ps <= double(time_ps))
        n += 2;
    int64_t detect = n + 2 * setup.fsync_latency_cycles;

    // Answer with idle only until the host turns streaming on
    if (!streaming)
        return;

    // Ignore a pulse that meets a frame still running
    if (detect < ready_bit_) {
        if (strict) {
            ++late_syncs;
            report.check(false, false, "camera %d frame sync %.2f lines before the sensor frame ends", camera_,
                         double(ready_bit_ - detect) / double(line_bits_));
        } else {
            report.progress("camera %d sensor busy, frame sync ignored", camera_);
        }
        return;
    }
    ++accepted_syncs;

    // Start row 0 the case's latency after the pulse, on the next word of the lane's continuous word
    // stream, and end the frame two lines short of the master
    Frame frame;
    frame.row0_bit = detect + int64_t(std::llround(setup.fsync_latency_lines * double(line_bits_)));
    frame.row0_bit = (frame.row0_bit + 11) / 12 * 12;
    frame.case_frame = choose_frame ? choose_frame(camera_, time_ps) : -1;
    frame.data_frame = frame.case_frame >= 0 ? frame.case_frame : 0;
    if (frame.case_frame >= test_.frames)
        frame.data_frame = test_.frames - 1, frame.case_frame = -1;
    ready_bit_ = detect + int64_t(test_.geometry.v_total - 2) * line_bits_;
    for (int lane = 0; lane < LANES; ++lane)
        if (lane_bit_[lane] + LOOKAHEAD_BITS >= frame.row0_bit) {
            std::fprintf(stderr, "sensor %d: frame sync too late for the lookahead\n", camera_);
            std::exit(2);
        }
    frames_.push_back(frame);
    if (frames_.size() > 4)
        frames_.erase(frames_.begin());

    if (frame.case_frame >= 0 && row_started)
        for (int row = 0; row < test_.geometry.v_active; ++row)
            row_started(camera_, frame.case_frame, row,
                        edge_ps(frame.row0_bit + int64_t(row) * line_bits_) - 0.5 * ui_ps_);
}
