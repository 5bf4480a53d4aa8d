// Output link deserializer

#include "tb_link.h"

#include <cstdio>

#include "tb_report.h"

namespace {

const uint64_t START_OF_ROW = 0xFFFF000000008000ull;
const uint16_t END_WORDS[4] = {0xFFFF, 0x0000, 0x0000, 0x9000};
const size_t HISTORY = 128;
const size_t MAX_ROW_WORDS = 1 + 2047 / 3 + 1 + 4 + 2;

// Reverse the bits of every nibble
uint64_t nibbles_reversed(uint64_t value) {
    value = ((value >> 1) & 0x5555555555555555ull) | ((value & 0x5555555555555555ull) << 1);
    return ((value >> 2) & 0x3333333333333333ull) | ((value & 0x3333333333333333ull) << 2);
}

}  // namespace

uint16_t crc16_ccitt_false(const uint16_t* words, size_t count) {
    uint16_t crc = 0xFFFF;
    for (size_t i = 0; i < count; ++i) {
        crc ^= words[i];
        for (int bit = 0; bit < 16; ++bit)
            crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

OutputMonitor::OutputMonitor(int camera) : camera_(camera), edge_history_(HISTORY, 0) {}

double OutputMonitor::bit_start_ps(int bits_back) const {
    return double(edge_history_[(edge_count_ - 1 - size_t(bits_back)) % HISTORY]);
}

void OutputMonitor::observe(uint64_t time_ps, uint8_t clock_pin, uint8_t data_pins) {
    // Note data changes for the eye check
    if (data_pins != last_data_) {
        for (int lane = 0; lane < LANES; ++lane)
            if (((data_pins ^ last_data_) >> lane) & 1) {
                change_ps_[lane] = time_ps;
                ++changes_[lane];
            }
        last_data_ = data_pins;
    }

    // Sample each bit half a unit interval after its clock edge
    if (clock_pin != last_clock_) {
        last_clock_ = clock_pin;
        ++clock_edges;
        previous_edge_ps_ = last_edge_ps_;
        last_edge_ps_ = time_ps;
        if (previous_edge_ps_ == 0) {
            for (int lane = 0; lane < LANES; ++lane)
                changes_[lane] = 0;
            return;
        }
        uint64_t interval = time_ps - previous_edge_ps_;
        if (interval < 1000 || interval > 2500) {
            // Restart the eye after a gap in the forwarded clock
            sample_ps_ = UINT64_MAX;
            for (int lane = 0; lane < LANES; ++lane)
                changes_[lane] = 0;
            return;
        }
        if (sample_ps_ != UINT64_MAX)
            ++eye_errors;
        sample_edge_ps_ = time_ps;
        sample_ps_ = time_ps + interval / 2;
    }
}

void OutputMonitor::fire(uint64_t time_ps, uint8_t data_pins) {
    if (time_ps < sample_ps_)
        return;
    sample_ps_ = UINT64_MAX;

    // Check that each lane changed at most once, within a quarter bit of the clock edge
    uint64_t quarter = (time_ps - sample_edge_ps_) / 2;
    for (int lane = 0; lane < LANES; ++lane) {
        if (changes_[lane] > 1 || (changes_[lane] == 1 && (change_ps_[lane] + quarter < sample_edge_ps_ ||
                                                           change_ps_[lane] > sample_edge_ps_ + quarter))) {
            if (++eye_errors <= 3)
                report.detail("camera %d lane %d: %d changes, last at %.3f ns from the clock edge", camera_, lane,
                              changes_[lane], (double(change_ps_[lane]) - double(sample_edge_ps_)) / 1000.0);
        }
        changes_[lane] = 0;
    }

    edge_history_[edge_count_ % HISTORY] = sample_edge_ps_;
    ++edge_count_;
    for (int lane = 0; lane < LANES; ++lane)
        shift_[lane] = (shift_[lane] << 1) | ((data_pins >> lane) & 1);

    switch (state_) {
    case State::Hunt: {
        int found = 0;
        for (int lane = 0; lane < LANES; ++lane)
            found += shift_[lane] == START_OF_ROW;
        if (found == LANES) {
            begin_row(63);
        } else if (found > 0) {
            framing_error("start of row on " + std::to_string(found) + " lanes only");
        } else {
            // Name the symptom of a transmit gearbox that sends the other bit order
            int reversed = 0;
            for (int lane = 0; lane < LANES; ++lane)
                reversed += nibbles_reversed(shift_[lane]) == START_OF_ROW;
            if (reversed == LANES)
                framing_error("start of row with the bits of every nibble reversed");
        }
        break;
    }
    case State::Row: {
        // Take a start of row inside a row as the end of a cut row
        int found = 0;
        for (int lane = 0; lane < LANES; ++lane)
            found += shift_[lane] == START_OF_ROW;
        if (found == LANES) {
            framing_error("start of row inside a row");
            begin_row(63);
            break;
        }
        if (++bits_ % 16 == 0) {
            for (int lane = 0; lane < LANES; ++lane)
                words_[lane].push_back(uint16_t(shift_[lane]));
            size_t count = words_[0].size();

            // Find the end of row by its sync, which no pixel word can imitate
            if (end_at_ == 0 && count >= 5) {
                bool end = true;
                for (int lane = 0; lane < LANES && end; ++lane)
                    for (int k = 0; k < 4 && end; ++k)
                        end = words_[lane][count - 4 + k] == END_WORDS[k];
                if (end)
                    end_at_ = count;
            }
            if (end_at_ != 0 && count == end_at_ + 2)
                finish_row();
            else if (count > MAX_ROW_WORDS)
                framing_error("no end of row");
        }
        break;
    }
    case State::Idle: {
        // Take a start of row at any bit, and otherwise require alternating bits on every lane
        int found = 0;
        bool alternating = true;
        for (int lane = 0; lane < LANES; ++lane) {
            found += shift_[lane] == START_OF_ROW;
            alternating = alternating && ((shift_[lane] ^ (shift_[lane] >> 1)) & 1);
        }
        ++bits_;
        if (found == LANES) {
            begin_row(63);
        } else if (found > 0) {
            framing_error("start of row on " + std::to_string(found) + " lanes only");
        } else if (!alternating && break_at_ < 0 && bits_ > 1) {
            break_at_ = bits_;
        } else if (break_at_ >= 0 && bits_ - break_at_ > 64) {
            char text[96];
            std::snprintf(text, sizeof text, "idle pattern broken without a start of row (%04x %04x %04x)",
                          unsigned(shift_[0] & 0xFFFF), unsigned(shift_[1] & 0xFFFF), unsigned(shift_[2] & 0xFFFF));
            framing_error(text);
        }
        break;
    }
    }
}

void OutputMonitor::begin_row(int bits_back) {
    row_start_ps_ = bit_start_ps(bits_back);
    state_ = State::Row;
    end_at_ = 0;
    break_at_ = -1;
    bits_ = 0;
    for (int lane = 0; lane < LANES; ++lane)
        words_[lane].clear();
}

void OutputMonitor::framing_error(const std::string& text) {
    state_ = State::Hunt;
    if (framing_allowed && framing_allowed(camera_, report.now_ps)) {
        ++allowed_framing_errors;
        report.progress("camera %d output: %s, expected after the event", camera_, text.c_str());
        return;
    }
    ++framing_errors;
    if (framing_errors <= 5)
        report.detail("camera %d output: %s", camera_, text.c_str());
}

void OutputMonitor::finish_row() {
    OutputRow row;
    row.camera = camera_;
    row.start_ps = row_start_ps_;

    // Check the words sent identically on every lane
    auto same = [&](size_t index, const char* name) {
        for (int lane = 1; lane < LANES; ++lane)
            if (words_[lane][index] != words_[0][index]) {
                char text[96];
                std::snprintf(text, sizeof text, "%s differs between lanes (%04x %04x %04x)", name,
                              words_[0][index], words_[1][index], words_[2][index]);
                row.errors.push_back(text);
                break;
            }
        return words_[0][index];
    };
    int pixel_words = int(end_at_) - 5;
    row.header = same(0, "header");
    row.status = same(size_t(end_at_), "status");
    row.crc = same(size_t(end_at_ + 1), "CRC");

    // Take pixel x from lane x mod 3
    row.pixels.assign(size_t(pixel_words) * LANES, 0);
    for (size_t x = 0; x < row.pixels.size(); ++x)
        row.pixels[x] = words_[x % LANES][1 + x / LANES];
    row.computed_crc = crc16_ccitt_false(row.pixels.data(), row.pixels.size());

    // Check the fixed bits
    if ((row.header & 0x8800) != 0x8000)
        row.errors.push_back("header fixed bits wrong");
    if (((row.header >> 12) & 3) != camera_)
        row.errors.push_back("header names camera " + std::to_string((row.header >> 12) & 3));
    if ((row.status & 0x9000) != 0x8000)
        row.errors.push_back("status fixed bits wrong");
    if (row.crc != row.computed_crc) {
        char text[64];
        std::snprintf(text, sizeof text, "CRC %04x, computed %04x", row.crc, row.computed_crc);
        row.errors.push_back(text);
    }
    for (uint16_t pixel : row.pixels)
        if ((pixel >> 8) < 1 || (pixel >> 8) > 254 || (pixel & 0xFF) < 1 || (pixel & 0xFF) > 254) {
            row.errors.push_back("pixel word outside 1 to 254");
            break;
        }
    if (row.status & 0x2000)
        for (uint16_t pixel : row.pixels)
            if (pixel != 0x8080) {
                row.errors.push_back("gray row with a pixel other than 8080");
                break;
            }

    ++rows;
    state_ = State::Idle;
    bits_ = 0;
    break_at_ = -1;
    if (row_done)
        row_done(row);
}
