// Timed events: register writes and cable contact

#include "tb_events.h"

#include <cstdio>
#include <fstream>
#include <sstream>

#include "tb_report.h"

bool EventRunner::load(const std::string& path, std::string& error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot read " + path;
        return false;
    }
    return parse(file, path, error);
}

bool EventRunner::parse(std::istream& file, const std::string& path, std::string& error) {
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream tokens(line);
        std::string at, kind;
        Event event;
        bool ok = bool(tokens >> at >> event.camera >> event.frame >> event.row >> event.phase >> kind) && at == "at" &&
                  event.camera >= 0 && event.camera < CAMERAS && event.frame >= 0 && event.frame < 64;
        if (ok && kind == "spi_write") {
            std::string address, data, gray, pause;
            event.kind = Kind::SpiWrite;
            ok = bool(tokens >> address >> data >> gray >> pause >> event.relock_lines);
            if (ok) {
                event.address = uint32_t(std::stoul(address, nullptr, 16));
                event.data = uint32_t(std::stoul(data, nullptr, 16));
                event.gray = unsigned(std::stoul(gray, nullptr, 16));
                event.pause = unsigned(std::stoul(pause, nullptr, 16));
            }
        } else if (ok && kind == "spi_read") {
            std::string address, data, mask;
            event.kind = Kind::SpiRead;
            ok = bool(tokens >> address >> data >> mask);
            if (ok) {
                event.address = uint32_t(std::stoul(address, nullptr, 16));
                event.data = uint32_t(std::stoul(data, nullptr, 16));
                event.mask = uint32_t(std::stoul(mask, nullptr, 16));
            }
        } else if (ok && kind == "row_loss") {
            event.kind = Kind::RowLoss;
            ok = bool(tokens >> event.loss_row >> event.relock_lines) && event.loss_row >= 0;
        } else if (ok && kind == "retry") {
            event.kind = Kind::Retry;
        } else if (ok && kind == "relock") {
            event.kind = Kind::Relock;
        } else if (ok && kind == "first_cycle") {
            event.kind = Kind::FirstCycle;
            ok = bool(tokens >> event.port) &&
                 (event.port == "rx" || event.port == "pipeline" || event.port == "tx");
        } else if (ok && kind == "control_reset") {
            std::string address, data;
            event.kind = Kind::ControlReset;
            ok = bool(tokens >> address >> data >> event.relock_lines);
            if (ok) {
                event.address = uint32_t(std::stoul(address, nullptr, 16));
                event.data = uint32_t(std::stoul(data, nullptr, 16));
            }
        } else if (ok && kind == "device_reset") {
            uint64_t length_ns = 0;
            event.kind = Kind::DeviceReset;
            ok = bool(tokens >> length_ns >> event.relock_lines) && length_ns > 0;
            event.length_ps = length_ns * 1000;
        } else if (ok && kind == "cable") {
            std::string connected;
            event.kind = Kind::Cable;
            ok = bool(tokens >> connected >> event.relock_lines);
            if (ok)
                event.connected = unsigned(std::stoul(connected, nullptr, 16)) & ALL_PAIRS;
        } else {
            ok = false;
        }
        if (!ok) {
            error = path + " line " + std::to_string(number) + " not understood: " + line;
            return false;
        }
        std::getline(tokens >> std::ws, event.text);
        events_.push_back(event);
    }
    if (events_.empty()) {
        error = path + " holds no event";
        return false;
    }
    return true;
}

void EventRunner::row_started(int camera, int frame, int row, double start_ps) {
    if (frame >= 64)
        return;
    if (row == 0)
        row0_ps_[camera][frame] = start_ps;
    if (row == 1)
        line_ps_[camera] = start_ps - row0_ps_[camera][frame];

    // Time each event once its frame's row 0 and line length are known
    if (row != 1)
        return;
    for (Event& event : events_)
        if (event.camera == camera && event.frame == frame && event.time_ps == UINT64_MAX) {
            double time = row0_ps_[camera][frame] + (double(event.row) + event.phase) * line_ps_[camera];
            event.time_ps = uint64_t(time + 0.5);
            report.progress("event at %.3f us: %s", time * 1e-6, event.text.c_str());
        }
}

uint64_t EventRunner::next_time() const {
    uint64_t next = UINT64_MAX;
    for (const Event& event : events_)
        if (!event.done && event.time_ps < next)
            next = event.time_ps;
    return next;
}

void EventRunner::fire(uint64_t time_ps) {
    for (Event& event : events_) {
        if (event.done || event.time_ps > time_ps)
            continue;
        event.done = true;
        report.progress("%s", event.text.c_str());
        if (event.kind == Kind::SpiWrite) {
            if (!spi_write) {
                report.check(false, true, "no SPI host for: %s", event.text.c_str());
                continue;
            }
            const Event* pending = &event;
            spi_write(event.address, event.data, [this, pending] { written(*pending); });
            continue;
        }
        if (event.kind == Kind::SpiRead) {
            if (!spi_read) {
                report.check(false, true, "no SPI host for: %s", event.text.c_str());
                continue;
            }
            const Event* pending = &event;
            ++reads_pending_;
            spi_read(event.address, [this, pending](uint32_t value) {
                --reads_pending_;
                ++reads_answered_;
                report.check((value & pending->mask) == pending->data, true, "%s: read %u, expected %u (%03x reads "
                             "%08x)", pending->text.c_str(), value & pending->mask, pending->data, pending->address,
                             value);
            });
            continue;
        }
        // The first live frame is judged at the end, from the gray window
        if (event.kind == Kind::Relock)
            continue;
        if (event.kind == Kind::FirstCycle) {
            if (!first_cycle)
                report.check(false, true, "no reset probes for: %s", event.text.c_str());
            else
                first_cycle(event.camera, event.port);
            continue;
        }
        if (event.kind == Kind::Retry) {
            check_retry(event, time_ps);
            continue;
        }
        if (event.kind == Kind::RowLoss) {
            declare_loss(event, double(time_ps));
            continue;
        }
        if (event.kind == Kind::ControlReset) {
            if (!control_write || !reset_taken) {
                report.check(false, true, "no SPI host for: %s", event.text.c_str());
                continue;
            }
            const Event* pending = &event;
            control_write(event.address, event.data, [this, pending] {
                reset_every_camera(*pending, double(report.now_ps), false);
            });
            continue;
        }
        if (event.kind == Kind::DeviceReset) {
            if (!device_reset || !reset_taken) {
                report.check(false, true, "no reset pin for: %s", event.text.c_str());
                continue;
            }
            device_reset(event.length_ps);
            reset_every_camera(event, double(time_ps), true);
            continue;
        }
        last_contact_ps_[event.camera] = double(time_ps);
        unsigned before = connected_[event.camera];
        connected_[event.camera] = event.connected;
        if (before == ALL_PAIRS && event.connected != ALL_PAIRS) {
            open_window(event.camera, double(time_ps), event.text);
            if (!(event.connected & CLOCK_PAIR))
                lost_ |= 1u << event.camera;
        }
        if (before != ALL_PAIRS && event.connected == ALL_PAIRS)
            restore(event.camera, double(time_ps), event.relock_lines);
    }
}

// Open the windows of a register write once it has taken effect
void EventRunner::written(const Event& event) {
    double time_ps = double(report.now_ps);
    for (int camera = 0; camera < CAMERAS; ++camera) {
        // Expect LOST too, because a camera that leaves LIVE is counted as lost
        if (event.gray >> camera & 1) {
            open_window(camera, time_ps, event.text);
            restore(camera, time_ps, event.relock_lines);
            lost_ |= 1u << camera;
        }
        if (event.pause >> camera & 1) {
            Pause pause;
            pause.camera = camera;
            pause.start_ps = time_ps;
            pause.end_ps = time_ps + double(event.relock_lines) * test_.line_ps();
            pauses_.push_back(pause);
            report.progress("camera %d may leave out rows until %.3f us and restart its row sequence once", camera,
                            pause.end_ps * 1e-6);
        }
    }
}

// Open a gray and a pause window on every camera, both held open until the image is set up again,
// because the register bank returns to its defaults and the outputs follow the default geometry
// until the harness has written the case's registers and restarted the timing
void EventRunner::reset_every_camera(const Event& event, double time_ps, bool device) {
    bank_reset_ = true;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        open_window(camera, time_ps, event.text);
        windows_.back().awaiting = true;
        windows_.back().relock_lines = event.relock_lines;
        Pause pause;
        pause.camera = camera;
        pause.start_ps = time_ps;
        pause.end_ps = 1e300;
        pause.awaiting = true;
        pauses_.push_back(pause);
    }
    report.progress("every camera may send gray rows, leave rows out and restart its sequence until the "
                    "image is set up again");
    reset_taken(device);
}

void EventRunner::reconfigured(double time_ps) {
    for (Window& window : windows_)
        if (window.awaiting) {
            window.awaiting = false;
            restore(window.camera, time_ps, window.relock_lines);
        }
    for (Pause& pause : pauses_)
        if (pause.awaiting) {
            pause.awaiting = false;
            pause.end_ps = time_ps;
        }
}

void EventRunner::cable(int camera, uint8_t& clock_pin, uint8_t& data_pins) const {
    unsigned connected = connected_[camera];
    if (connected == ALL_PAIRS)
        return;
    if (!(connected & CLOCK_PAIR))
        clock_pin = 0;
    data_pins &= uint8_t(connected & 7u);
}

void EventRunner::open_window(int camera, double time_ps, const std::string& text) {
    Window window;
    window.camera = camera;
    window.start_ps = time_ps;
    window.text = text;
    windows_.push_back(window);
    affected_ |= 1u << camera;
}

// Expect a row loss at the event's loss row. A cable drop still open holds it in its window. Rows that
// the sensor leaves out get a window of their own, closed at once because the sensor goes on sending.
void EventRunner::declare_loss(const Event& event, double time_ps) {
    lost_ |= 1u << event.camera;
    Window* window = nullptr;
    for (Window& candidate : windows_)
        if (candidate.camera == event.camera && !candidate.closed)
            window = &candidate;
    bool own = !window;
    if (own) {
        open_window(event.camera, time_ps, event.text);
        window = &windows_.back();
    }
    window->loss_frame = event.frame;
    window->loss_row = event.loss_row;
    report.progress("camera %d must send every row read after frame %d row %d with camera valid clear until it "
                    "is live again", event.camera, event.frame, event.loss_row);
    if (own)
        restore(event.camera, time_ps, event.relock_lines);
}

void EventRunner::restore(int camera, double time_ps, int relock_lines) {
    for (Window& window : windows_)
        if (window.camera == camera && !window.closed) {
            window.closed = true;
            window.deadline_ps = time_ps + double(relock_lines) * test_.line_ps() + 2.0 * frame_ps();
            report.progress("camera %d must be live on every row sent after %.3f us (%d lines and two frames after "
                            "the contact)", camera, window.deadline_ps * 1e-6, relock_lines);
        }
}

bool EventRunner::output_row(int camera, int frame, int row, double start_ps, bool gray, bool camera_valid) {
    Window* window = nullptr;
    for (Window& candidate : windows_)
        if (candidate.camera == camera && candidate.start_ps <= start_ps)
            window = &candidate;
    if (!window)
        return false;

    // Allow gray rows until the camera relocks, then no gray row again
    if (start_ps >= window->deadline_ps) {
        if (window->first_live_frame < 0 && !gray) {
            window->first_live_frame = frame;
            window->first_live_row = row;
        }
        return false;
    }
    if (gray) {
        if (window->live_after > 0) {
            ++window->relapses;
            report.check(false, false, "camera %d frame %d row %d gray again after the camera was live", camera,
                         frame, row);
            return false;
        }
        // Rows read after a row loss have camera valid clear, and the rows before it have it set
        if (window->loss_row >= 0) {
            bool after = frame > window->loss_frame || (frame == window->loss_frame && row > window->loss_row);
            window->rows_after_loss += after;
            if (after && camera_valid) {
                ++window->valid_after_loss;
                report.check(false, false, "camera %d frame %d row %d gray with camera valid set after the row loss "
                             "at frame %d row %d", camera, frame, row, window->loss_frame, window->loss_row);
            } else if (!after && !camera_valid) {
                ++window->invalid_before_loss;
                report.check(false, false, "camera %d frame %d row %d gray with camera valid clear before the row "
                             "loss at frame %d row %d", camera, frame, row, window->loss_frame, window->loss_row);
            }
        }

        // Rows read while the camera was live come first, with camera valid set
        if (camera_valid && window->invalid_seen)
            report.check(false, false, "camera %d frame %d row %d gray with camera valid set after a gray row "
                         "with it clear", camera, frame, row);
        window->invalid_seen |= !camera_valid;
        window->valid_gray_rows += camera_valid;
        ++window->gray_rows;
        return true;
    }
    if (window->gray_rows > 0) {
        if (window->live_after++ == 0) {
            window->first_live_frame = frame;
            window->first_live_row = row;
            report.progress("camera %d live again from frame %d row %d, %d gray rows after the event", camera, frame,
                            row, window->gray_rows);
        }
    }
    return false;
}

bool EventRunner::pause_row(int camera, double start_ps, bool frame_start) {
    for (Pause& pause : pauses_) {
        if (pause.camera != camera || start_ps < pause.start_ps)
            continue;
        if (start_ps <= pause.end_ps)
            return true;
        if (frame_start && !pause.frame_start_used && start_ps < pause.end_ps + 2.0 * frame_ps()) {
            pause.frame_start_used = true;
            return true;
        }
    }
    return false;
}

bool EventRunner::framing(int camera, uint64_t time_ps) const {
    for (const Pause& pause : pauses_)
        if (pause.camera == camera && double(time_ps) >= pause.start_ps && double(time_ps) <= pause.end_ps)
            return true;
    return false;
}

void EventRunner::summarize() {
    for (const Event& event : events_) {
        report.check(event.done, true, "event done: %s", event.text.c_str());
        if (event.kind == Kind::Relock)
            check_relock(event);
    }
    if (reads_pending_ || reads_answered_)
        report.check(reads_pending_ == 0, true, "%d SPI reads of the events answered, %d unanswered", reads_answered_,
                     reads_pending_);
    for (const Window& window : windows_) {
        report.check(window.closed, true, "camera %d contact restored after: %s", window.camera, window.text.c_str());
        // A reset of the register bank may leave rows out instead, which the scoreboard counts
        if (!bank_reset_)
            report.check(window.gray_rows > 0, true, "camera %d sent %d gray rows (%d with camera valid set) after: %s",
                         window.camera, window.gray_rows, window.valid_gray_rows, window.text.c_str());
        else
            report.progress("camera %d sent %d gray rows (%d with camera valid set) after: %s", window.camera,
                            window.gray_rows, window.valid_gray_rows, window.text.c_str());
        if (window.loss_row >= 0)
            report.check(window.rows_after_loss > 0 && window.valid_after_loss == 0 && window.invalid_before_loss == 0,
                         true, "camera %d: %d gray rows read after the row loss at frame %d row %d, %d of them with "
                         "camera valid set, %d before it with camera valid clear", window.camera,
                         window.rows_after_loss, window.loss_frame, window.loss_row, window.valid_after_loss,
                         window.invalid_before_loss);
        report.check(window.first_live_frame >= 0 && window.relapses == 0, true,
                     "camera %d live again from case frame %d row %d, %d gray rows after that", window.camera,
                     window.first_live_frame, window.first_live_row, window.relapses);
    }
}

const char* EventRunner::state_name(unsigned state) {
    static const char* const names[] = {"NOCLOCK", "RESTART", "TRAIN", "WAIT", "LIVE"};
    return state < 5 ? names[state] : "unknown";
}

void EventRunner::link_state(int camera, unsigned from, unsigned to, uint64_t time_ps) {
    Transition transition;
    transition.time_ps = time_ps;
    transition.camera = camera;
    transition.from = from;
    transition.to = to;
    transitions_.push_back(transition);
    report.progress("link monitor camera %d: %s -> %s", camera, state_name(from), state_name(to));
}

// Require a restart from TRAIN since the camera's last cable contact, which is the monitor's retry
void EventRunner::check_retry(const Event& event, uint64_t time_ps) {
    int retries = 0;
    for (const Transition& transition : transitions_)
        if (transition.camera == event.camera && double(transition.time_ps) > last_contact_ps_[event.camera] &&
            transition.from == STATE_TRAIN && transition.to == STATE_RESTART)
            ++retries;
    report.check(state_probe && retries > 0, true,
                 "camera %d link monitor went from TRAIN to RESTART %d times between %.3f and %.3f us%s: %s",
                 event.camera, retries, last_contact_ps_[event.camera] * 1e-6, double(time_ps) * 1e-6,
                 state_probe ? "" : " (no state probe in this build)", event.text.c_str());
}

// Require the camera's last gray window to end with the first live row at the event's frame and row
void EventRunner::check_relock(const Event& event) const {
    const Window* last = nullptr;
    for (const Window& window : windows_)
        if (window.camera == event.camera)
            last = &window;
    report.check(last && last->first_live_frame == event.frame && last->first_live_row == event.row, true,
                 "camera %d first live row after its last gray window is case frame %d row %d, expected frame %d "
                 "row %d: %s", event.camera, last ? last->first_live_frame : -1, last ? last->first_live_row : -1,
                 event.frame, event.row, event.text.c_str());
}
