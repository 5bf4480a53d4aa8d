// Control-plane cases: sensor I2C, calibration loader and control reset

#include "tb_control.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "tb_report.h"

namespace {

const uint64_t US = 1000000ull;
const uint64_t MS = 1000ull * US;
const int SPI_FRAME_BITS = 48;

// Output row 0 of a frame starts about 3.8 lines after the apply that precedes it: one line to the
// master frame start, where row 0 is read, and 2.8 from the read to the output (4.4 lines of
// latency from the sensor row less its 1.6-line lead). So the first live frame's row 0 comes more
// than 2 lines after the load, and the row 0 of the frame before it less than 5 lines after it.
const double LIVE_EARLIEST_LINES = 2.0;
const double LIVE_PREVIOUS_LINES = 5.0;
const double READ_TO_OUTPUT_LINES = 2.8;

// Output row starts lie on the transmit strobe of each line, up to a few bit times apart
const double ROW_GRID_PS = 20000.0;

// Frames of the case geometry without a row, or rows off its line grid, after which a reload case
// ends once its script is done, because its remaining frames would take the default frame's 33 ms
const double SILENT_FRAMES = 2.0;
const int MAX_TIMING_ERRORS = 16;

// Output rows of the reset geometry to watch after the first apply and after the timing restart that
// follow a failed load
const int RESET_ROWS = 6;

// Reset lines from the end of the case frame that holds the first apply to row 0 of the reset
// geometry: the apply line at the reset H_TOTAL, then about 2.4 lines from the read to the output
const double APPLIED_GAP_LINES = 5.0;

// Stretches of the I2C cases, the short one inside and the long one beyond the 1 ms timeout
const uint64_t SHORT_STRETCH_PS = 400 * US;
const uint64_t LONG_STRETCH_PS = 2500 * US;
const uint64_t TIMEOUT_PS = 1 * MS;

// Statistics entries 0 to 73, and the longest wait for an I2C command's interrupt (a two-byte read with
// the bus recovery takes at most 212 us)
const int STATS_ENTRIES = 74;
const uint64_t I2C_IRQ_LIMIT_PS = 1 * MS;

bool yes_no(std::istringstream& tokens, bool& value) {
    std::string word;
    if (!(tokens >> word) || (word != "yes" && word != "no"))
        return false;
    value = word == "yes";
    return true;
}

std::string byte_text(uint32_t value) {
    char text[8];
    std::snprintf(text, sizeof text, "%02x", value & 0xFF);
    return text;
}

}  // namespace

ControlScript::ControlScript(SpiMaster& spi, const Case& test, double osc_ppm)
    : spi_(spi), test_(test), line_ps_(test.line_ps() / (1.0 + osc_ppm * 1e-6)) {
    for (int camera = 0; camera < CAMERAS; ++camera)
        target[camera].reset(new I2cTarget(camera, uint8_t(0x10 + 0x11 * camera)));
}

bool ControlScript::load(const std::string& path, std::string& error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot read " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream tokens(line);
        std::string key;
        tokens >> key;
        bool ok = true;
        if (key == "script") {
            ok = bool(tokens >> script_);
        } else if (key == "video") {
            ok = yes_no(tokens, video_);
        } else if (key == "configure") {
            ok = bool(tokens >> configure_) && (configure_ == "flash" || configure_ == "spi");
        } else if (key == "flash") {
            std::string image;
            ok = bool(tokens >> image >> boot_passes_ >> final_passes_);
            if (ok && !flash.load(image, error))
                return false;
            has_flash = ok;
        } else if (key == "load") {
            ok = bool(tokens >> load_outcome_) && (load_outcome_ == "complete" || load_outcome_ == "crc_error");
        } else if (key == "i2c") {
            int camera = -1;
            std::string device;
            ok = bool(tokens >> camera >> device) && camera >= 0 && camera < CAMERAS;
            if (ok)
                target[camera]->device = uint8_t(std::stoul(device, nullptr, 16));
        } else if (key == "field") {
            std::string name, address;
            int camera = -1;
            Field f;
            ok = bool(tokens >> name >> camera >> address >> f.lsb >> f.width);
            if (ok) {
                f.address = uint32_t(std::stoul(address, nullptr, 16));
                fields_[camera < 0 ? name : name + "@" + std::to_string(camera)] = f;
            }
        } else if (key == "expect") {
            Expect e;
            std::string address, value, mask;
            ok = bool(tokens >> e.name >> address >> value >> mask);
            if (ok) {
                e.address = uint32_t(std::stoul(address, nullptr, 16));
                e.value = uint32_t(std::stoul(value, nullptr, 16));
                e.mask = uint32_t(std::stoul(mask, nullptr, 16));
                expect_.push_back(e);
            }
        } else if (key == "reset_geometry") {
            Geometry& g = reset_geometry_;
            ok = bool(tokens >> g.h_total >> g.v_total >> g.h_active >> g.v_active) && g.h_total > 0 &&
                 g.v_total > 0;
        } else if (key == "sensor") {
            SensorStep step;
            std::string command, address, value;
            ok = bool(tokens >> command >> address >> step.bytes >> value) && (command == "write" || command == "read") &&
                 (step.bytes == 1 || step.bytes == 2);
            if (ok) {
                step.read = command == "read";
                step.address = uint16_t(std::stoul(address, nullptr, 16));
                step.value = uint16_t(std::stoul(value, nullptr, 16));
                sensor_steps_.push_back(step);
            }
        } else if (key == "stats_expect" || key == "stats_gray") {
            int camera = -1, frame = -1;
            ok = bool(tokens >> camera >> frame) && camera >= 0 && camera < CAMERAS && frame >= 0;
            if (ok && key == "stats_gray") {
                stats_gray_.insert({camera, frame});
            } else if (ok) {
                std::string name;
                std::ifstream stats;
                std::vector<uint32_t> entries;
                std::string word;
                ok = bool(tokens >> name);
                if (ok)
                    stats.open(name);
                while (ok && stats >> word)
                    entries.push_back(uint32_t(std::stoul(word, nullptr, 16)));
                ok = ok && entries.size() == size_t(STATS_ENTRIES);
                if (ok)
                    stats_expected_[{camera, frame}] = entries;
            }
        } else if (key == "cable") {
            CableStep step;
            std::string kind;
            ok = bool(tokens >> step.camera >> step.frame >> step.row >> step.phase >> kind) &&
                 (kind == "drop" || kind == "connect") && step.camera >= 0 && step.camera < CAMERAS;
            step.connect = kind == "connect";
            if (ok)
                cable_steps_.push_back(step);
        } else if (key == "tx_cycle") {
            ok = bool(tokens >> tx_cycle_short_ >> tx_cycle_case_) && tx_cycle_short_ > 0 &&
                 tx_cycle_short_ < tx_cycle_case_;
        } else if (key == "rounds") {
            int extra = 0;
            while (tokens >> extra)
                extra_lines_.push_back(extra);
            ok = !extra_lines_.empty();
        } else if (key == "event") {
            ok = bool(tokens >> event_kind_ >> event_frame_ >> event_row_ >> event_phase_) &&
                 (event_kind_ == "reload" || event_kind_ == "control_reset");
        } else {
            ok = false;
        }
        if (!ok) {
            error = path + ":" + std::to_string(number) + ": cannot parse '" + line + "'";
            return false;
        }
    }
    static const char* const SCRIPTS[] = {"i2c", "loader_boot", "loader_spi_write", "loader_corrupt", "reload",
                                          "control_reset", "bringup", "tx_underrun"};
    if (std::find(std::begin(SCRIPTS), std::end(SCRIPTS), script_) == std::end(SCRIPTS)) {
        error = path + ": unknown script '" + script_ + "'";
        return false;
    }
    if (event_kind_ == "control_reset" && load_outcome_ != "complete" && reset_geometry_.h_total == 0) {
        error = path + ": a failed load after a control reset needs the reset geometry";
        return false;
    }
    if (script_ == "bringup" && (sensor_steps_.empty() || stats_expected_.empty() || cable_steps_.size() != 2)) {
        error = path + ": the bringup script needs sensor steps, expected statistics and a drop with its reconnection";
        return false;
    }
    if (script_ == "tx_underrun" && (extra_lines_.empty() || tx_cycle_case_ == 0 || video_)) {
        error = path + ": the tx_underrun script needs its TX_CYCLE values and rounds, and no video";
        return false;
    }
    if (script_ != "i2c" && script_ != "tx_underrun" && !has_flash) {
        error = path + ": the " + script_ + " script needs a flash image";
        return false;
    }
    return true;
}

const ControlScript::Field& ControlScript::field(const std::string& name, int camera) const {
    std::string key = camera < 0 ? name : name + "@" + std::to_string(camera);
    auto it = fields_.find(key);
    if (it == fields_.end()) {
        std::fprintf(stderr, "control: the control file has no register field %s\n", key.c_str());
        std::exit(2);
    }
    return it->second;
}

void ControlScript::run() {
    if (steps_.empty()) {
        if (!done_) {
            done_ = true;
            report.progress("control: script %s done", script_.c_str());
            if (!video_ && finish)
                finish();
        }
        return;
    }
    auto step = std::move(steps_.front());
    steps_.pop_front();
    step([this] { run(); });
}

void ControlScript::read(const std::string& name, int camera, std::function<void(uint16_t, uint32_t)> done) {
    const Field& f = field(name, camera);
    spi_.read(uint16_t(f.address), [f, done](uint16_t status, uint32_t value) {
        if (done)
            done(status, f.get(value));
    });
}

void ControlScript::write(const std::string& name, int camera, uint32_t value, std::function<void(uint16_t)> done) {
    const Field& f = field(name, camera);
    spi_.write(uint16_t(f.address), f.put(value), [done](uint16_t status, uint32_t) {
        if (done)
            done(status);
    });
}

void ControlScript::poll(const std::string& name, int camera, std::function<bool(uint32_t)> until, uint64_t limit_ps,
                         std::function<void(uint32_t, bool)> done) {
    uint64_t deadline = report.now_ps + limit_ps;
    auto again = std::make_shared<std::function<void()>>();
    *again = [this, name, camera, until, deadline, done, again] {
        read(name, camera, [this, until, deadline, done, again](uint16_t, uint32_t value) {
            if (until(value)) {
                done(value, true);
                return;
            }
            if (report.now_ps > deadline) {
                done(value, false);
                return;
            }
            spi_.wait_ps(5 * US, [again] { (*again)(); });
        });
    };
    (*again)();
}

void ControlScript::wait_idle(uint64_t limit_ps, Next next) {
    uint64_t deadline = report.now_ps + limit_ps;
    auto disagree = std::make_shared<int>(0);
    auto reads = std::make_shared<int>(0);
    auto again = std::make_shared<std::function<void()>>();
    *again = [this, deadline, disagree, reads, next, again] {
        read("STATUS.LOADER_BUSY", -1, [this, deadline, disagree, reads, next, again](uint16_t status, uint32_t busy) {
            ++*reads;

            // The status word is taken apart from the read path, so both must show the same state
            if ((status & 1) != busy) {
                ++*disagree;
                report.detail("STATUS.LOADER_BUSY reads %u at %.3f us while the status word %04x shows %u", busy,
                              double(report.now_ps) * 1e-6, status, status & 1);
            }
            if (!(status & 1) && !busy) {
                report.check(*disagree == 0, true, "%d of %d reads of STATUS during the load agree with the "
                             "status word", *reads - *disagree, *reads);
                next();
                return;
            }
            if (report.now_ps > deadline) {
                report.check(false, true, "loader still busy %.0f us after the write", double(report.now_ps) * 1e-6);
                next();
                return;
            }
            (*again)();
        });
    };
    (*again)();
}

void ControlScript::check_flash_passes(int passes) {
    size_t bytes = flash.image_bytes();
    report.check(int(flash.passes.size()) == passes, true, "flash: %zu read passes so far, expected %d",
                 flash.passes.size(), passes);
    int incomplete = 0;
    for (const FlashPass& pass : flash.passes)
        if (pass.command != QspiFlash::READ_COMMAND || pass.address != QspiFlash::IMAGE_OFFSET ||
            pass.dummy_clocks != QspiFlash::DUMMY_CLOCKS || pass.nibbles < int64_t(2 * bytes) || !pass.end_ps)
            ++incomplete;
    report.check(incomplete == 0, true, "flash: each pass is one 0x6b read from 0x400000 with 8 dummy clocks over "
                 "the whole %zu-byte image (%d passes fall short)", bytes, incomplete);
    report.check(flash.clock_released() == 1, true, "flash: USRMCLKTS high again after the load");
}

void ControlScript::check_load(bool complete, int passes, Next next) {
    read("STATUS.LOADER_BUSY", -1, [this, complete](uint16_t status, uint32_t busy) {
        report.check(busy == 0 && (status & 1) == 0, true, "loader idle (STATUS.LOADER_BUSY %u, status word %04x)",
                     busy, status);
        report.check(((status >> 3) & 1) == uint32_t(!complete), true, "status word CRC_ERROR bit %u, expected %d",
                     (status >> 3) & 1, int(!complete));
    });
    read("STATUS.LOADED", -1, [complete](uint16_t, uint32_t loaded) {
        report.check(loaded == uint32_t(complete), true, "STATUS.LOADED %u, expected %d", loaded, int(complete));
    });
    read("STATUS.CRC_ERROR", -1, [complete](uint16_t, uint32_t error) {
        report.check(error == uint32_t(!complete), true, "STATUS.CRC_ERROR %u, expected %d", error, int(!complete));
    });
    read("IRQ_STATUS.LOAD_DONE", -1, [](uint16_t, uint32_t done) {
        report.check(done == 1, true, "IRQ_STATUS.LOAD_DONE %u, expected 1", done);
    });
    read("IRQ_STATUS.CRC_ERROR", -1, [this, complete, passes, next](uint16_t, uint32_t error) {
        report.check(error == uint32_t(!complete), true, "IRQ_STATUS.CRC_ERROR %u, expected %d", error,
                     int(!complete));
        check_flash_passes(passes);
        next();
    });
}

void ControlScript::check_registers(Next next) {
    auto wrong = std::make_shared<int>(0);
    for (size_t k = 0; k < expect_.size(); ++k) {
        const Expect& e = expect_[k];
        bool last = k + 1 == expect_.size();
        spi_.read(uint16_t(e.address), [this, e, wrong, last, next](uint16_t, uint32_t value) {
            if ((value ^ e.value) & e.mask) {
                ++*wrong;
                report.detail("%s (%03x) reads %08x, expected %08x under mask %08x", e.name.c_str(), e.address, value,
                              e.value, e.mask);
            }
            if (last) {
                report.check(*wrong == 0, true, "%zu of %zu registers read as the load leaves them",
                             expect_.size() - size_t(*wrong), expect_.size());
                next();
            }
        });
    }
    if (expect_.empty()) {
        report.check(false, true, "the control file lists no register to read after the load");
        next();
    }
}

void ControlScript::loading(Next resume) {
    if (!has_flash) {
        resume();
        return;
    }

    // Expect the loader to run from the end of the reset, with LOADED clear
    read("STATUS.LOADER_BUSY", -1, [](uint16_t status, uint32_t busy) {
        report.check(busy == 1 && (status & 1), true, "loader busy after the reset (STATUS.LOADER_BUSY %u, status "
                     "word %04x)", busy, status);
    });
    read("STATUS.LOADED", -1, [this, resume](uint16_t, uint32_t loaded) {
        report.check(loaded == 0, true, "STATUS.LOADED %u while the first load runs", loaded);
        if (script_ == "loader_spi_write")
            spi_write_script();
        if (script_ == "bringup")
            bringup_loading();
        steps_.push_back([resume](Next) { resume(); });
        run();
    });
}

void ControlScript::booted(Next resume) {
    if (script_ == "tx_underrun") {
        underrun_script();
        return;
    }
    if (!has_flash) {
        resume();
        return;
    }
    bool complete = load_outcome_ == "complete";
    check_load(complete, boot_passes_, [this, resume] {
        if (script_ == "loader_spi_write") {
            read("IRQ_STATUS.WRITE_REFUSED", -1, [](uint16_t, uint32_t refused) {
                report.check(refused == 1, true, "IRQ_STATUS.WRITE_REFUSED %u after writes during the load", refused);
            });
        }
        if (script_ == "bringup") {
            check_registers([this, resume] { bringup_setup(resume); });
            return;
        }
        if (script_ == "loader_boot" || script_ == "loader_spi_write" || script_ == "loader_corrupt") {
            check_registers([this, resume] {
                if (script_ == "loader_corrupt")
                    corrupt_script(resume);
                else if (script_ == "loader_spi_write")
                    run();
                else
                    resume();
            });
            return;
        }
        resume();
    });
}

void ControlScript::spi_write_script() {
    // Write a register of the image, one it leaves alone, an I2C target and a reload, all refused
    then([this](Next next) {
        write("BLACK_LPD_R.VALUE", 0, 0x123, [](uint16_t status) {
            report.check(status & 1, true, "status word of the first write during the load shows LOADER_BUSY "
                         "(%04x)", status);
        });
        write("IRQ_ENABLE.ENABLE", -1, 0xFFFFFF, [](uint16_t status) {
            report.check((status & 3) == 3, true, "status word after a write during the load shows busy and the "
                         "refusal (%04x)", status);
        });
        write("I2C_TARGET.REGISTER", 1, 0x5555);
        write("COMMAND.RELOAD", -1, 1);
        read("ID.ID", -1, [next](uint16_t status, uint32_t id) {
            report.check(id == 0x50495350u, true, "ID reads %08x during the load", id);
            report.check((status & 3) == 3, true, "status word after the reload command shows busy and the refusal "
                         "(%04x)", status);
            next();
        });
    });

    // Make sure that every write above met the loader
    then([this](Next next) {
        read("STATUS.LOADER_BUSY", -1, [next](uint16_t status, uint32_t busy) {
            report.check(busy == 1 && (status & 1), true, "loader still busy after the writes (STATUS.LOADER_BUSY "
                         "%u)", busy);
            next();
        });
    });

    // Read ID back to back until the load ends, through both passes and the loader's own writes
    then([this](Next next) {
        auto reads = std::make_shared<int>(0);
        auto wrong = std::make_shared<int>(0);
        auto again = std::make_shared<std::function<void()>>();
        *again = [this, reads, wrong, next, again] {
            read("ID.ID", -1, [reads, wrong, next, again](uint16_t status, uint32_t id) {
                ++*reads;
                if (id != 0x50495350u) {
                    ++*wrong;
                    report.detail("ID reads %08x at %.3f us during the load", id, double(report.now_ps) * 1e-6);
                }
                if (status & 1) {
                    (*again)();
                    return;
                }
                report.check(*wrong == 0, true, "%d of %d reads of ID during the load served", *reads - *wrong,
                             *reads);
                next();
            });
        };
        (*again)();
    });
}

void ControlScript::corrupt_script(Next resume) {
    for (int camera = 0; camera < CAMERAS; ++camera) {
        then([this, camera](Next next) {
            read("CAM_STATUS.LIVE", camera, [camera, next](uint16_t, uint32_t live) {
                report.check(live == 0, true, "camera %d not live after the failed load", camera);
                next();
            });
        });
    }

    // Watch a few output rows of every camera, which must all be gray
    then([this](Next next) {
        load_end_ps_ = flash.passes.empty() ? 0.0 : double(flash.passes.back().end_ps);
        load_over_ = true;
        auto wait = std::make_shared<std::function<void()>>();
        uint64_t deadline = report.now_ps + 2 * MS;
        *wait = [this, next, wait, deadline] {
            bool enough = true;
            for (const CameraRows& rows : rows_)
                enough = enough && rows.rows_after_load >= 4;
            if (enough || report.now_ps > deadline) {
                for (int camera = 0; camera < CAMERAS; ++camera)
                    report.check(rows_[camera].rows_after_load >= 4 &&
                                 rows_[camera].gray_after_load == rows_[camera].rows_after_load, true,
                                 "camera %d sent %d gray rows of %d after the failed load", camera,
                                 rows_[camera].gray_after_load, rows_[camera].rows_after_load);
                next();
                return;
            }
            spi_.wait_ps(20 * US, [wait] { (*wait)(); });
        };
        (*wait)();
    });

    // Go on with calibration B's registers over SPI, which must meet the default tables
    then([resume](Next) { resume(); });
    run();
}

void ControlScript::i2c_command(int camera, uint8_t device, uint16_t address, bool wide, bool read_command,
                                uint16_t data) {
    const Field& reg = field("I2C_TARGET.REGISTER", camera);
    uint32_t value = reg.put(address) | field("I2C_TARGET.DEVICE", camera).put(device) |
                     field("I2C_TARGET.WIDE", camera).put(wide);
    spi_.write(uint16_t(reg.address), value);
    const Field& command = field("I2C_COMMAND.DATA", camera);
    spi_.write(uint16_t(command.address), command.put(data) | field("I2C_COMMAND.READ", camera).put(read_command));
}

void ControlScript::i2c_wait(uint32_t cameras, std::function<void(int, uint32_t)> check) {
    for (int camera = 0; camera < CAMERAS; ++camera) {
        if (!(cameras >> camera & 1))
            continue;
        then([this, camera, check](Next next) {
            const Field& busy = field("I2C_STATUS.BUSY", camera);
            poll("I2C_STATUS.BUSY", camera, [](uint32_t value) { return value == 0; }, 4 * MS,
                 [this, camera, check, next, busy](uint32_t, bool ok) {
                     report.check(ok, true, "camera %d I2C command ended (BUSY clear)", camera);
                     spi_.read(uint16_t(busy.address), [camera, check, next](uint16_t, uint32_t status) {
                         check(camera, status);
                         next();
                     });
                 });
        });
    }
}

void ControlScript::i2c_script() {
    auto device = [this](int camera) { return target[camera]->device; };
    auto marks = std::make_shared<std::vector<size_t>>(CAMERAS, 0);
    auto mark = [this, marks](Next next) {
        for (int camera = 0; camera < CAMERAS; ++camera)
            (*marks)[size_t(camera)] = target[camera]->transfers.size();
        next();
    };

    // Compare what each target saw since the mark with the sequence of the command
    auto bus = [this, marks](int camera, const std::string& expected) {
        const std::vector<I2cTransfer>& list = target[camera]->transfers;
        size_t from = (*marks)[size_t(camera)];
        std::string seen;
        for (size_t k = from; k < list.size(); ++k)
            seen += (k > from ? " | " : "") + list[k].sequence;
        report.check(seen == expected, true, "camera %d I2C bus: %s", camera, seen.c_str());
        if (seen != expected)
            report.detail("camera %d expected %s", camera, expected.c_str());
    };
    auto fields = [this](uint32_t status, int camera, uint32_t& nack, uint32_t& timeout, uint32_t& data) {
        nack = field("I2C_STATUS.NACK", camera).get(status);
        timeout = field("I2C_STATUS.TIMEOUT", camera).get(status);
        data = field("I2C_STATUS.READ_DATA", camera).get(status);
    };

    // Enable the I2C_DONE interrupts and clear every event
    then([this](Next next) {
        write("IRQ_ENABLE.ENABLE", -1, field("IRQ_STATUS.I2C_DONE").put(0xF) >> field("IRQ_ENABLE.ENABLE").lsb);
        spi_.write(uint16_t(field("IRQ_STATUS.I2C_DONE").address), 0xFFFFFFFFu, [next](uint16_t, uint32_t) { next(); });
    });

    // Start a one-byte write on every camera, and a second command on camera 0 while it is busy
    then(mark);
    then([this, device](Next next) {
        for (int camera = 0; camera < CAMERAS; ++camera) {
            const Field& reg = field("I2C_TARGET.REGISTER", camera);
            spi_.write(uint16_t(reg.address), reg.put(0x3000 + camera) | field("I2C_TARGET.DEVICE", camera).put(device(camera)));
        }
        for (int camera = 0; camera < CAMERAS; ++camera) {
            write("I2C_COMMAND.DATA", camera, 0xA0 + camera, [camera](uint16_t status) {
                if (camera == 1)
                    report.check(status & 2, true, "status word after the second command to camera 0 shows the "
                                 "refusal (%04x)", status);
            });
            if (camera == 0)
                write("I2C_COMMAND.DATA", 0, 0x55);
        }
        auto busy = std::make_shared<int>(0);
        for (int camera = 0; camera < CAMERAS; ++camera)
            read("I2C_STATUS.BUSY", camera, [camera, busy, next](uint16_t, uint32_t value) {
                *busy += int(value);
                if (camera == CAMERAS - 1) {
                    report.check(*busy == CAMERAS, true, "%d of 4 I2C masters busy at once", *busy);
                    next();
                }
            });
    });
    then([this](Next next) {
        read("IRQ_STATUS.WRITE_REFUSED", -1, [next](uint16_t, uint32_t refused) {
            report.check(refused == 1, true, "command to camera 0 while BUSY refused (IRQ_STATUS.WRITE_REFUSED %u)",
                         refused);
            next();
        });
    });
    i2c_wait(0xF, [this, fields, bus, device](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        report.check(nack == 0 && timeout == 0, true, "camera %d one-byte write: NACK %u, TIMEOUT %u", camera, nack,
                     timeout);
        bus(camera, "S " + byte_text(device(camera) << 1) + "+ 30+ " + byte_text(camera) + "+ " +
                        byte_text(0xA0 + camera) + "+ P");
        report.check(target[camera]->registers[0x3000 + camera] == 0xA0 + camera, true,
                     "camera %d sensor register %04x holds %02x", camera, 0x3000 + camera,
                     target[camera]->registers[0x3000 + camera]);
    });

    // Check all four transfers overlapped, the bus recovery, and the interrupt
    then([this, marks](Next next) {
        uint64_t last_start = 0, first_stop = UINT64_MAX;
        for (int camera = 0; camera < CAMERAS; ++camera) {
            const std::vector<I2cTransfer>& list = target[camera]->transfers;
            if (list.size() > (*marks)[size_t(camera)]) {
                last_start = std::max(last_start, list[(*marks)[size_t(camera)]].start_ps);
                first_stop = std::min(first_stop, list[(*marks)[size_t(camera)]].stop_ps);
            }
            report.check(target[camera]->recovered_before_first_start, true,
                         "camera %d bus saw %d SCL pulses with SDA released and a STOP before the first START",
                         camera, target[camera]->pulses_before_first_start);
        }
        report.check(last_start < first_stop, true, "all four transfers on the bus at once from %.3f to %.3f us",
                     double(last_start) * 1e-6, double(first_stop) * 1e-6);
        report.check(irq_fall_ps_ >= first_stop && irq_n_ == 0, true, "irq_n low since %.3f us, after the first "
                     "command ended", double(irq_fall_ps_) * 1e-6);
        read("IRQ_STATUS.I2C_DONE", -1, [this, next](uint16_t status, uint32_t done) {
            report.check(done == 0xF && (status & 4), true, "IRQ_STATUS.I2C_DONE %x, status word %04x shows the "
                         "interrupt", done, status);
            spi_.write(uint16_t(field("IRQ_STATUS.I2C_DONE").address), 0xFFFFFFFFu);
            read("IRQ_STATUS.I2C_DONE", -1, [this, next](uint16_t, uint32_t after) {
                report.check(after == 0 && irq_n_ == 1, true, "I2C_DONE cleared (%x) and irq_n high again", after);
                next();
            });
        });
    });

    // Two-byte writes, then one- and two-byte reads, on every camera at once
    then(mark);
    then([this, device](Next next) {
        for (int camera = 0; camera < CAMERAS; ++camera)
            i2c_command(camera, device(camera), uint16_t(0x1234 + 0x100 * camera), true, false,
                        uint16_t(0xBEEF ^ camera));
        next();
    });
    i2c_wait(0xF, [this, fields, bus, device](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        uint16_t address = uint16_t(0x1234 + 0x100 * camera);
        uint16_t value = uint16_t(0xBEEF ^ camera);
        report.check(nack == 0 && timeout == 0, true, "camera %d two-byte write: NACK %u, TIMEOUT %u", camera, nack,
                     timeout);
        bus(camera, "S " + byte_text(device(camera) << 1) + "+ " + byte_text(address >> 8) + "+ " +
                        byte_text(address) + "+ " + byte_text(value >> 8) + "+ " + byte_text(value) + "+ P");
        uint16_t stored = uint16_t(target[camera]->registers[address] << 8 | target[camera]->registers[address + 1]);
        report.check(stored == value, true, "camera %d sensor registers %04x and %04x hold %04x, most significant "
                     "byte first", camera, address, address + 1, stored);
    });
    for (int width = 1; width <= 2; ++width) {
        then(mark);
        then([this, device, width](Next next) {
            for (int camera = 0; camera < CAMERAS; ++camera) {
                uint16_t address = width == 1 ? uint16_t(0x3000 + camera) : uint16_t(0x1234 + 0x100 * camera);
                i2c_command(camera, device(camera), address, width == 2, true, 0);
            }
            next();
        });
        i2c_wait(0xF, [this, fields, bus, device, width](int camera, uint32_t status) {
            uint32_t nack, timeout, data;
            fields(status, camera, nack, timeout, data);
            uint16_t address = width == 1 ? uint16_t(0x3000 + camera) : uint16_t(0x1234 + 0x100 * camera);
            uint32_t expected = width == 1 ? 0xA0u + camera : uint32_t(0xBEEF ^ camera);
            report.check(nack == 0 && timeout == 0 && data == expected, true,
                         "camera %d %s read of %04x: READ_DATA %04x, expected %04x, NACK %u, TIMEOUT %u", camera,
                         width == 1 ? "one-byte" : "two-byte", address, data, expected, nack, timeout);
            std::string sequence = "S " + byte_text(device(camera) << 1) + "+ " + byte_text(address >> 8) + "+ " +
                                   byte_text(address) + "+ Sr " + byte_text(device(camera) << 1 | 1) + "+ ";
            sequence += width == 1 ? byte_text(expected) + "- P"
                                   : byte_text(expected >> 8) + "+ " + byte_text(expected) + "- P";
            bus(camera, sequence);
        });
    }

    // A wrong device address on camera 1, stretches on cameras 2 and 3 beside it
    then(mark);
    then([this, device](Next next) {
        spi_.write(uint16_t(field("IRQ_STATUS.I2C_DONE").address), 0xFFFFFFFFu);
        target[2]->stretch_ps = SHORT_STRETCH_PS;
        target[3]->stretch_ps = LONG_STRETCH_PS;
        i2c_command(1, 0x55, 0x3001, false, false, 0x66);
        i2c_command(2, device(2), 0x3102, false, false, 0x5C);
        i2c_command(3, device(3), 0x3203, false, false, 0x77);
        next();
    });
    auto before = std::make_shared<uint8_t>(target[3]->registers[0x3203]);
    i2c_wait(0x2, [fields, bus](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        report.check(nack == 1 && timeout == 0, true, "camera 1 write to device 55: NACK %u, TIMEOUT %u", nack,
                     timeout);
        bus(camera, "S aa- P");
    });
    i2c_wait(0x4, [this, fields, bus, device](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        report.check(nack == 0 && timeout == 0 && target[camera]->registers[0x3102] == 0x5C, true,
                     "camera 2 write with SCL stretched for %.0f us: NACK %u, TIMEOUT %u, register %02x",
                     double(SHORT_STRETCH_PS) * 1e-6, nack, timeout, target[camera]->registers[0x3102]);
        bus(camera, "S " + byte_text(device(camera) << 1) + "+ 31+ 02+ 5c+ P");
    });
    then([this, fields, before](Next next) {
        poll("I2C_STATUS.BUSY", 3, [](uint32_t value) { return value == 0; }, 4 * MS,
             [this, fields, before, next](uint32_t, bool ok) {
                 uint64_t now = report.now_ps;
                 uint64_t start = target[3]->stretch_start_ps();
                 bool held = target[3]->stretching();
                 report.check(ok && held && now - start >= TIMEOUT_PS, true,
                              "camera 3 command ended %.1f us after SCL was held low, while still held", 
                              double(now - start) * 1e-6);
                 spi_.read(uint16_t(field("I2C_STATUS.BUSY", 3).address),
                           [this, fields, before, next](uint16_t, uint32_t status) {
                               uint32_t nack, timeout, data;
                               fields(status, 3, nack, timeout, data);
                               report.check(timeout == 1 && nack == 0, true, "camera 3 command with SCL held for "
                                            "%.0f us: TIMEOUT %u, NACK %u", double(LONG_STRETCH_PS) * 1e-6, timeout,
                                            nack);
                               report.check(target[3]->registers[0x3203] == *before, true,
                                            "camera 3 register 3203 unchanged after the timeout");
                               next();
                           });
             });
    });
    then([this](Next next) {
        read("IRQ_STATUS.I2C_DONE", -1, [next](uint16_t, uint32_t done) {
            report.check(done == 0xE, true, "IRQ_STATUS.I2C_DONE %x after the NACK, the stretch and the timeout, "
                         "expected e", done);
            next();
        });
    });

    // Wait for the target to let go, then write and read camera 3 again
    then([this](Next next) {
        auto wait = std::make_shared<std::function<void()>>();
        *wait = [this, next, wait] {
            if (!target[3]->stretching()) {
                target[2]->stretch_ps = 0;
                target[3]->stretch_ps = 0;
                next();
                return;
            }
            spi_.wait_ps(20 * US, [wait] { (*wait)(); });
        };
        (*wait)();
    });
    then(mark);
    then([this, device](Next next) {
        i2c_command(3, device(3), 0x3204, false, false, 0x99);
        next();
    });
    i2c_wait(0x8, [this, fields, device](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        report.check(nack == 0 && timeout == 0 && target[camera]->registers[0x3204] == 0x99, true,
                     "camera 3 write after the timeout: NACK %u, TIMEOUT %u, register %02x", nack, timeout,
                     target[camera]->registers[0x3204]);
        (void)device;
    });
    then([this, device](Next next) {
        i2c_command(3, device(3), 0x3204, false, true, 0);
        next();
    });
    i2c_wait(0x8, [fields](int camera, uint32_t status) {
        uint32_t nack, timeout, data;
        fields(status, camera, nack, timeout, data);
        report.check(nack == 0 && timeout == 0 && data == 0x99, true,
                     "camera 3 read after the timeout: READ_DATA %02x, NACK %u, TIMEOUT %u", data, nack, timeout);
    });
}

void ControlScript::case_started() {
    case_running_ = true;
    if (script_ == "i2c") {
        report.progress("control: I2C commands start with the case");
        i2c_script();
        run();
        return;
    }
    if (script_ == "bringup") {
        isr_mask_ = field("IRQ_STATUS.STATS_DONE").put(0xF) | field("IRQ_STATUS.LOST").put(0xF) |
                    field("IRQ_STATUS.RELOCKED").put(0xF);
        write("IRQ_ENABLE.ENABLE", -1, isr_mask_ >> field("IRQ_ENABLE.ENABLE").lsb, [this](uint16_t) {
            isr_on_ = true;
            report.progress("control: STATS_DONE, LOST and RELOCKED interrupts enabled (IRQ_ENABLE %07x)", isr_mask_);
        });
        return;
    }
    if (event_kind_ == "none")
        done_ = true;
}

void ControlScript::row_started(int camera, int frame, int row, double start_ps) {
    // Note the frame whose statistics the next swap shows, and the time of each cable step
    if (script_ == "bringup") {
        if (row == test_.geometry.v_active - 1)
            stats_frame_[camera] = frame;
        for (CableStep& step : cable_steps_) {
            if (step.camera != camera || step.frame != frame)
                continue;
            if (row == step.row)
                step.row_ps = start_ps;
            else if (row == step.row + 1 && step.row_ps >= 0.0)
                step.time_ps = step.row_ps + step.phase * (start_ps - step.row_ps);
        }
        return;
    }
    if (camera != 0 || event_kind_ == "none" || frame != event_frame_)
        return;
    if (row == 0)
        row0_ps_ = start_ps;
    if (row != 1 || row0_ps_ < 0.0)
        return;

    // Start the write one SPI frame early, so that its last bit lands at the given phase
    sensor_line_ps_ = start_ps - row0_ps_;
    double frame_ps = SPI_FRAME_BITS * 200000.0 + 100000.0;
    double time = row0_ps_ + (double(event_row_) + event_phase_) * sensor_line_ps_ - frame_ps;
    event_due_ps_ = uint64_t(time + 0.5);
    report.progress("control: %s write due at %.3f us", event_kind_.c_str(), time * 1e-6);
}

void ControlScript::timed_write() {
    event_due_ps_ = UINT64_MAX;
    bool reset = event_kind_ == "control_reset";
    const char* name = reset ? "RESET.CONTROL" : "COMMAND.RELOAD";
    write(name, -1, 1, [this, name](uint16_t status) {
        window_ps_ = double(report.now_ps);
        report.progress("control: %s written, status word %04x; every camera may be gray from here", name, status);
    });

    // Read right after the write, then wait for the load to end
    read("STATUS.LOADER_BUSY", -1, [this](uint16_t status, uint32_t busy) {
        report.check(busy == 1 && (status >> 8) == 0xA5, true, "first read after the write: LOADER_BUSY %u, status "
                     "word %04x", busy, status);
        if (event_kind_ == "control_reset" && control_reset_end_ps_ > uint64_t(window_ps_))
            report.progress("control: the control reset ended %.3f us before that frame ended",
                            double(report.now_ps - control_reset_end_ps_) * 1e-6);
    });
    then([this](Next next) { wait_idle(10 * MS, next); });
    then([this](Next next) {
        check_load(load_outcome_ == "complete", final_passes_, [this, next] {
            if (!flash.passes.empty())
                load_end_ps_ = double(flash.passes.back().end_ps);
            load_over_ = true;
            report.progress("control: load ended at %.3f us", load_end_ps_ * 1e-6);
            check_registers(next);
        });
    });

    if (load_outcome_ != "complete")
        failed_load_script();
    run();
}

void ControlScript::failed_load_script() {
    // Expect the error state again, now that the first apply after the load has passed
    then([this](Next next) {
        read("STATUS.CRC_ERROR", -1, [](uint16_t, uint32_t error) {
            report.check(error == 1, true, "STATUS.CRC_ERROR %u after the first apply, expected 1", error);
        });
        read("STATUS.LOADED", -1, [](uint16_t, uint32_t loaded) {
            report.check(loaded == 0, true, "STATUS.LOADED %u after the first apply, expected 0", loaded);
        });
        read("IRQ_STATUS.CRC_ERROR", -1, [next](uint16_t, uint32_t error) {
            report.check(error == 1, true, "IRQ_STATUS.CRC_ERROR %u after the first apply, expected 1", error);
            next();
        });
    });

    // Check that the frame after the first apply has the reset geometry. That apply took the reset
    // V_TOTAL at line V_TOTAL - 1 of the case frame, which stays the last line of its frame, so row 0 of
    // the reset geometry follows the last case row within one case frame and a few reset lines. The
    // case then restarts the timing, as you would to bring in a new geometry at once.
    then([this](Next next) {
        double case_frame_ps = double(test_.geometry.v_total) * line_ps_;
        double reset_line_ps = line_ps_ * reset_geometry_.h_total / test_.geometry.h_total;
        for (int camera = 0; camera < CAMERAS; ++camera) {
            const CameraRows& r = rows_[camera];
            bool applied = r.applied_rows > 0;
            double case_last_ps = applied ? r.case_last_ps : r.last_start_ps;
            int case_last_index = applied ? r.case_last_index : r.last_index;
            double last = case_last_ps - load_end_ps_;
            double gap = applied ? r.applied_first_ps - case_last_ps : double(report.now_ps) - case_last_ps;
            report.check(applied && last < case_frame_ps && case_last_index == test_.geometry.v_active - 1 &&
                         r.applied_first_ok && gap > 0.0 && gap < case_frame_ps + APPLIED_GAP_LINES * reset_line_ps &&
                         r.applied_rows >= RESET_ROWS && r.applied_misses == 0, true,
                         "camera %d last case row %d at %.2f lines after the load, %s %.3f us after it, then %d "
                         "rows in lines of %d cycles, %d misses", camera, case_last_index, last / line_ps_,
                         applied ? "row 0 of the reset geometry" : "no row of the reset geometry", gap * 1e-6,
                         r.applied_rows, reset_geometry_.h_total, r.applied_misses);
        }
        write("COMMAND.RESTART_TIMING", -1, 1, [this, next](uint16_t status) {
            restart_ps_ = double(report.now_ps);
            report.check(!(status & 2), true, "timing restart with every ENABLE at 0 taken (status word %04x)",
                         status);
            next();
        });
    });

    // Watch a few rows of the reset geometry on every camera
    then([this](Next next) {
        double reset_line_ps = line_ps_ * reset_geometry_.h_total / test_.geometry.h_total;
        uint64_t deadline = report.now_ps + uint64_t((RESET_ROWS + 8) * reset_line_ps);
        auto wait = std::make_shared<std::function<void()>>();
        *wait = [this, next, wait, deadline] {
            bool enough = true;
            for (const CameraRows& rows : rows_)
                enough = enough && rows.reset_rows >= RESET_ROWS;
            if (!enough && report.now_ps <= deadline) {
                spi_.wait_ps(20 * US, [wait] { (*wait)(); });
                return;
            }
            for (int camera = 0; camera < CAMERAS; ++camera) {
                const CameraRows& r = rows_[camera];
                report.check(r.reset_rows >= RESET_ROWS && r.reset_misses == 0, true,
                             "camera %d sent %d rows of %d x %d in lines of %d cycles from row 0 after the restart, "
                             "%d misses", camera, r.reset_rows, reset_geometry_.h_active, reset_geometry_.v_active,
                             reset_geometry_.h_total, r.reset_misses);
                report.check(r.rows_after_load > 0 && r.gray_after_load == r.rows_after_load, true,
                             "camera %d sent %d gray rows of %d with camera valid clear among those read after "
                             "the write", camera, r.gray_after_load, r.rows_after_load);
            }
            next();
        };
        (*wait)();
    });

    // Expect the registers at their reset values after the restart as well
    then([this](Next next) { check_registers(next); });
}

// Each round runs the outputs below the least TX_CYCLE, so that rows underrun, for two frames and its own
// number of extra lines, which changes the number of underrun rows. TX_CYCLE then goes back to the case's
// value with a timing restart, the events are cleared, and neither the restart nor a tx reset of every
// camera two frames later may set TX_UNDERRUN. The script writes the case's registers itself and leaves
// the cameras disabled and the sensors idle, because only the transmitters matter here.
void ControlScript::underrun_script() {
    report.progress("control: %zu underrun rounds at TX_CYCLE %d, then %d", extra_lines_.size(), tx_cycle_short_,
                    tx_cycle_case_);

    // Write the case's geometry, restart the timing and clear the events
    then([this](Next next) {
        for (const RegisterWrite& entry : test_.writes)
            spi_.write(uint16_t(entry.address), entry.data);
        write("COMMAND.RESTART_TIMING", -1, 1, [](uint16_t status) {
            report.check(!(status & 2), true, "timing restart into the case geometry taken (status word %04x)",
                         status);
        });
        spi_.write(uint16_t(field("IRQ_STATUS.TX_UNDERRUN").address), 0xFFFFFFFFu,
                   [next](uint16_t, uint32_t) { next(); });
    });
    for (size_t round = 0; round < extra_lines_.size(); ++round)
        underrun_round(round);
    run();
}

void ControlScript::underrun_round(size_t round) {
    uint64_t frames_ps = uint64_t(2.0 * double(test_.geometry.v_total) * line_ps_);
    int extra = extra_lines_[round];

    // Run short of data for two frames and the extra lines
    then([this, round, extra, frames_ps](Next next) {
        report.progress("control: round %zu, TX_CYCLE %d for two frames and %d lines", round, tx_cycle_short_, extra);
        write("TX_CYCLE.VALUE", -1, uint32_t(tx_cycle_short_));
        write("COMMAND.RESTART_TIMING", -1, 1, [](uint16_t status) {
            report.check(!(status & 2), true, "timing restart at the short TX_CYCLE taken (status word %04x)", status);
        });
        spi_.wait_ps(frames_ps + uint64_t(extra * line_ps_), [next] { next(); });
    });
    then([this, round](Next next) {
        read("IRQ_STATUS.TX_UNDERRUN", -1, [round, next](uint16_t, uint32_t underrun) {
            report.check(underrun == 0xF, true, "round %zu: TX_UNDERRUN %x at the short TX_CYCLE, expected f", round,
                         underrun);
            next();
        });
    });

    // Restore TX_CYCLE with a timing restart, clear the events and read them two frames later
    then([this, round, frames_ps](Next next) {
        write("TX_CYCLE.VALUE", -1, uint32_t(tx_cycle_case_));
        write("COMMAND.RESTART_TIMING", -1, 1, [](uint16_t status) {
            report.check(!(status & 2), true, "timing restart at the case's TX_CYCLE taken (status word %04x)",
                         status);
        });
        spi_.write(uint16_t(field("IRQ_STATUS.TX_UNDERRUN").address), 0xFFFFFFFFu);
        spi_.wait_ps(frames_ps, [this, round, next] {
            read("IRQ_STATUS.TX_UNDERRUN", -1, [round, next](uint16_t, uint32_t underrun) {
                report.check(underrun == 0, true, "round %zu: TX_UNDERRUN %x two frames after the timing restart, "
                             "expected 0", round, underrun);
                next();
            });
        });
    });

    // Reset every transmitter, then read the events two frames later
    then([this, round, extra, frames_ps](Next next) {
        bool odd = false;
        for (int rows : underrun_rows_)
            odd |= rows % 2 == 1;
        odd_rounds_ += odd;
        report.progress("control: round %zu, underrun rows since the last tx reset %d %d %d %d, RESET.TX of every "
                        "camera", round, underrun_rows_[0], underrun_rows_[1], underrun_rows_[2], underrun_rows_[3]);
        write("RESET.TX", -1, 0xF, [this](uint16_t) {
            TxReset reset;
            reset.time_ps = double(report.now_ps);
            tx_resets_.push_back(reset);
        });
        spi_.wait_ps(frames_ps, [this, round, extra, odd, next] {
            read("IRQ_STATUS.TX_UNDERRUN", -1, [this, round, extra, odd, next](uint16_t, uint32_t underrun) {
                ++rounds_checked_;
                report.check(underrun == 0, true, "round %zu (%d extra lines, %s underrun rows): TX_UNDERRUN %x two "
                             "frames after RESET.TX, expected 0", round, extra, odd ? "odd" : "even", underrun);
                next();
            });
        });
    });
}

void ControlScript::underrun_summary() {
    report.check(rounds_checked_ == int(extra_lines_.size()) && odd_rounds_ > 0, true,
                 "%d of %zu underrun rounds read after RESET.TX, %d of them with an odd number of underrun rows",
                 rounds_checked_, extra_lines_.size(), odd_rounds_);
}

// Count the underrun rows of each camera since its last tx reset
void ControlScript::observe_tx(uint8_t underrun, uint8_t tx_reset) {
    uint8_t rising = underrun & ~underrun_level_;
    underrun_level_ = underrun;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        if (tx_reset >> camera & 1)
            underrun_rows_[camera] = 0;
        else if (rising >> camera & 1)
            ++underrun_rows_[camera];
    }
}

// A tx reset may cut the row in progress, up to the strobe three lines later at which rows resume, and
// the frame count starts again at the next frame start
bool ControlScript::framing(int camera, uint64_t time_ps) const {
    (void)camera;
    for (const TxReset& reset : tx_resets_)
        if (double(time_ps) >= reset.time_ps - line_ps_ && double(time_ps) <= reset.time_ps + 3.0 * line_ps_)
            return true;
    return false;
}

bool ControlScript::pause_row(int camera, double start_ps, bool frame_start) {
    double frame_ps = double(test_.geometry.v_total) * line_ps_;
    for (TxReset& reset : tx_resets_) {
        if (start_ps < reset.time_ps - line_ps_)
            continue;
        if (start_ps <= reset.time_ps + 3.0 * line_ps_)
            return true;
        if (frame_start && !reset.restarted[camera] && start_ps < reset.time_ps + 3.0 * line_ps_ + 2.0 * frame_ps) {
            reset.restarted[camera] = true;
            return true;
        }
    }
    return false;
}

void ControlScript::bringup_loading() {
    // Ask for the LOAD_DONE interrupt while the boot load runs, which the bank refuses
    then([this](Next next) {
        write("IRQ_ENABLE.ENABLE", -1, field("IRQ_STATUS.LOAD_DONE").put(1) >> field("IRQ_ENABLE.ENABLE").lsb);
        read("IRQ_ENABLE.ENABLE", -1, [next](uint16_t status, uint32_t enabled) {
            report.check((status & 3) == 3 && enabled == 0, true, "IRQ_ENABLE write during the boot load refused "
                         "(status word %04x, IRQ_ENABLE %07x), so the boot load is polled", status, enabled);
            next();
        });
    });
}

void ControlScript::bringup_setup(Next resume) {
    // Expect the image ready, then clear the load's events
    then([this](Next next) {
        spi_.read(uint16_t(field("STATUS.LOADED").address), [this](uint16_t status, uint32_t value) {
            uint32_t dirty = field("STATUS.TABLES_DIRTY").get(value);
            uint32_t locked = field("STATUS.PLL_LOCKED").get(value);
            report.check((status >> 8) == 0xA5 && field("STATUS.LOADED").get(value) == 1 && dirty == 0 &&
                         locked == 1, true, "image ready: STATUS %08x (LOADED, PLL_LOCKED, TABLES_DIRTY %u), status "
                         "word %04x", value, dirty, status);
        });
        spi_.write(uint16_t(field("IRQ_STATUS.LOAD_DONE").address),
                   field("IRQ_STATUS.LOAD_DONE").put(1) | field("IRQ_STATUS.WRITE_REFUSED").put(1));
        // Cameras without a sensor stream are lost and miss rows from power-on, so those events stay
        spi_.read(uint16_t(field("IRQ_STATUS.LOAD_DONE").address), [this, next](uint16_t status, uint32_t value) {
            uint32_t cleared = field("IRQ_STATUS.LOAD_DONE").get(value) | field("IRQ_STATUS.WRITE_REFUSED").get(value);
            report.check(cleared == 0 && !(status & 6) && irq_n_ == 1, true, "IRQ_STATUS %08x after the clear of "
                         "LOAD_DONE and WRITE_REFUSED (LOST %x, ROW_DROPPED %x), status word %04x, irq_n %u", value,
                         field("IRQ_STATUS.LOST").get(value), field("IRQ_STATUS.ROW_DROPPED").get(value), status,
                         irq_n_);
            next();
        });
    });

    // Set every sensor up through its I2C master, one command on all four cameras at a time
    then([this](Next next) {
        write("IRQ_ENABLE.ENABLE", -1, field("IRQ_STATUS.I2C_DONE").put(0xF) >> field("IRQ_ENABLE.ENABLE").lsb,
              [next](uint16_t) { next(); });
    });
    for (size_t index = 0; index < sensor_steps_.size(); ++index)
        sensor_step(index);

    // Check what each sensor holds, and that no write was refused
    then([this](Next next) {
        for (int camera = 0; camera < CAMERAS; ++camera) {
            int wrong = 0;
            for (const SensorStep& step : sensor_steps_) {
                if (step.read)
                    continue;
                uint16_t held = step.bytes == 2 ? uint16_t(target[camera]->registers[step.address] << 8 |
                                                           target[camera]->registers[uint16_t(step.address + 1)])
                                                : target[camera]->registers[step.address];
                wrong += held != step.value;
            }
            report.check(wrong == 0 && target[camera]->recovered_before_first_start, true,
                         "camera %d sensor holds every value written (%d differ), bus recovered before the first "
                         "command", camera, wrong);
        }
        write("IRQ_ENABLE.ENABLE", -1, 0);
        read("IRQ_STATUS.WRITE_REFUSED", -1, [next](uint16_t status, uint32_t refused) {
            report.check(refused == 0 && !(status & 2), true, "no write refused during the sensor set-up (status "
                         "word %04x)", status);
            next();
        });
    });
    then([resume](Next) {
        report.progress("control: sensors set up, geometry, timing restart and enables follow");
        resume();
    });
    run();
}

void ControlScript::wait_irq(uint64_t limit_ps, std::function<void(bool)> done) {
    uint64_t deadline = report.now_ps + limit_ps;
    auto again = std::make_shared<std::function<void()>>();
    *again = [this, deadline, done, again] {
        if (!irq_n_ || report.now_ps > deadline) {
            done(!irq_n_);
            return;
        }
        spi_.wait_ps(2 * US, [again] { (*again)(); });
    };
    (*again)();
}

void ControlScript::sensor_step(size_t index) {
    const SensorStep step = sensor_steps_[index];
    then([this, step](Next next) {
        for (int camera = 0; camera < CAMERAS; ++camera)
            i2c_command(camera, target[camera]->device, step.address, step.bytes == 2, step.read,
                        step.read ? 0 : step.value);
        next();
    });

    // Serve I2C_DONE until every camera's command has ended
    then([this, step](Next next) {
        auto remaining = std::make_shared<uint32_t>(0xF);
        auto again = std::make_shared<std::function<void()>>();
        *again = [this, step, next, remaining, again] {
            wait_irq(I2C_IRQ_LIMIT_PS, [this, step, next, remaining, again](bool seen) {
                if (!seen) {
                    report.check(false, true, "no I2C_DONE interrupt within %.0f us, cameras %x still waiting",
                                 double(I2C_IRQ_LIMIT_PS) * 1e-6, *remaining);
                    next();
                    return;
                }
                const Field& done_field = field("IRQ_STATUS.I2C_DONE");
                spi_.read(uint16_t(done_field.address), [this, step, next, remaining, again,
                                                         done_field](uint16_t status, uint32_t value) {
                    uint32_t done = done_field.get(value);
                    report.check((status & 4) && done, false, "irq_n low with I2C_DONE %x, status word %04x", done,
                                 status);
                    spi_.write(uint16_t(done_field.address), done_field.put(done));
                    for (int camera = 0; camera < CAMERAS; ++camera) {
                        if (!(done >> camera & 1))
                            continue;
                        *remaining &= ~(1u << camera);
                        spi_.read(uint16_t(field("I2C_STATUS.BUSY", camera).address),
                                  [this, step, camera](uint16_t, uint32_t i2c) {
                                      uint32_t busy = field("I2C_STATUS.BUSY", camera).get(i2c);
                                      uint32_t nack = field("I2C_STATUS.NACK", camera).get(i2c);
                                      uint32_t timeout = field("I2C_STATUS.TIMEOUT", camera).get(i2c);
                                      uint32_t data = field("I2C_STATUS.READ_DATA", camera).get(i2c);
                                      bool ok = !busy && !nack && !timeout && (!step.read || data == step.value);
                                      report.check(ok, true, "camera %d sensor %s of %04x (%d byte%s): BUSY %u, NACK "
                                                   "%u, TIMEOUT %u%s%04x", camera, step.read ? "read" : "write",
                                                   step.address, step.bytes, step.bytes == 2 ? "s" : "", busy, nack,
                                                   timeout, step.read ? ", READ_DATA " : ", value ",
                                                   step.read ? data : step.value);
                                  });
                    }
                    spi_.wait_ps(0, [this, next, remaining, again] {
                        if (*remaining) {
                            (*again)();
                            return;
                        }
                        report.check(irq_n_ == 1, true, "irq_n high again once every I2C_DONE is cleared");
                        next();
                    });
                });
            });
        };
        (*again)();
    });
}

void ControlScript::serve_interrupt() {
    isr_busy_ = true;
    ++isr_calls_;
    const Field& irq = field("IRQ_STATUS.STATS_DONE");
    spi_.read(uint16_t(irq.address), [this, irq](uint16_t status, uint32_t value) {
        uint32_t pending = value & isr_mask_;
        if (!(status & 4) || !pending) {
            ++isr_spurious_;
            report.check(false, false, "irq_n low without an enabled event: IRQ_STATUS %08x, status word %04x", value,
                         status);
        }
        if (pending)
            spi_.write(uint16_t(irq.address), pending);

        // Cable events: read the camera's status in the same service
        uint32_t lost = field("IRQ_STATUS.LOST").get(pending);
        uint32_t relocked = field("IRQ_STATUS.RELOCKED").get(pending);
        for (int camera = 0; camera < CAMERAS; ++camera) {
            if (!((lost | relocked) >> camera & 1))
                continue;
            bool is_lost = lost >> camera & 1;
            CameraIrq& r = irq_[camera];
            // The event drove irq_n low at its last fall, since the service before it left the line high
            if (is_lost) {
                ++r.lost;
                r.lost_ps = double(report.now_ps);
                r.lost_fall_ps = double(irq_fall_ps_);
            } else {
                ++r.relocked;
                r.relocked_ps = double(report.now_ps);
                r.relocked_fall_ps = double(irq_fall_ps_);
            }
            report.progress("control: camera %d %s interrupt", camera, is_lost ? "LOST" : "RELOCKED");
            spi_.read(uint16_t(field("CAM_STATUS.LIVE", camera).address), [this, camera, is_lost](uint16_t,
                                                                                                 uint32_t cam) {
                report.progress("control: camera %d CAM_STATUS %08x (LIVE %u, LOST %u)", camera, cam,
                                field("CAM_STATUS.LIVE", camera).get(cam), field("CAM_STATUS.LOST", camera).get(cam));
                (is_lost ? irq_[camera].status_at_lost : irq_[camera].status_at_relock) = int(cam & 0xFFFF);
            });
        }

        // Statistics of each camera that swapped, for the case frame whose last row has started
        uint32_t swapped = field("IRQ_STATUS.STATS_DONE").get(pending);
        for (int camera = 0; camera < CAMERAS; ++camera) {
            if (!(swapped >> camera & 1))
                continue;
            int frame = stats_frame_[camera];
            if (frame < 0 || stats_outcome_.count({camera, frame})) {
                report.progress("control: camera %d statistics swapped %s, not read", camera,
                                frame < 0 ? "before the case" : "after the case");
                continue;
            }
            read_stats(camera, frame);
        }
        spi_.wait_ps(0, [this] { isr_busy_ = false; });
    });
}

void ControlScript::read_stats(int camera, int frame) {
    stats_outcome_[{camera, frame}] = false;
    auto values = std::make_shared<std::vector<uint32_t>>();
    write("STATS_INDEX.INDEX", camera, 0);
    for (int entry = 0; entry < STATS_ENTRIES; ++entry)
        read("STATS_DATA.DATA", camera, [values](uint16_t, uint32_t value) { values->push_back(value); });

    // Read entry 0 again, which differs if the buffers swapped during the reads
    write("STATS_INDEX.INDEX", camera, 0);
    read("STATS_DATA.DATA", camera, [this, camera, frame, values](uint16_t, uint32_t again) {
        compare_stats(camera, frame, *values, again);
    });
}

void ControlScript::compare_stats(int camera, int frame, const std::vector<uint32_t>& read, uint32_t again) {
    bool whole = read.size() == size_t(STATS_ENTRIES) && read[0] == again;
    int64_t offset = whole ? int64_t(read[0]) - int64_t(frame + 1) : -1;
    bool sequence = whole && (stats_offset_known_[camera] ? offset == stats_offset_[camera] : offset >= 0);
    if (whole && !stats_offset_known_[camera]) {
        stats_offset_known_[camera] = true;
        stats_offset_[camera] = offset;
    }

    // A frame that the drop turned gray shows its gray rows, and the model gives nothing else
    if (stats_gray_.count({camera, frame})) {
        uint32_t gray = whole ? read[size_t(STATS_ENTRIES - 1)] : 0;
        bool ok = whole && sequence && gray > 0;
        stats_outcome_[{camera, frame}] = ok;
        report.check(ok, true, "camera %d frame %d statistics: %u gray rows in the window (entry 73), sequence %u, "
                     "not compared with the model", camera, frame, gray, whole ? read[0] : 0);
    } else {
        auto found = stats_expected_.find({camera, frame});
        int wrong = 0;
        for (int entry = 1; whole && found != stats_expected_.end() && entry < STATS_ENTRIES; ++entry)
            if (read[size_t(entry)] != found->second[size_t(entry)]) {
                ++wrong;
                report.detail("camera %d frame %d entry %d: read %u, expected %u", camera, frame, entry,
                              read[size_t(entry)], found->second[size_t(entry)]);
            }
        bool ok = whole && sequence && found != stats_expected_.end() && wrong == 0;
        stats_outcome_[{camera, frame}] = ok;
        report.check(ok, true, "camera %d frame %d statistics: %d of 73 entries equal the model, sequence %u (%s)",
                     camera, frame, whole ? STATS_ENTRIES - 1 - wrong : 0, whole ? read[0] : 0,
                     !whole ? "buffers swapped during the reads" : sequence ? "one per frame" : "out of step");
    }

    // The script is done once every frame of every camera has been read
    stats_compared_.insert({camera, frame});
    if (stats_compared_.size() == stats_expected_.size() + stats_gray_.size() && !done_) {
        done_ = true;
        report.progress("control: statistics of every case frame read");
    }
}

bool ControlScript::bringup_close(Next finished) {
    isr_on_ = false;
    for (int camera = 0; camera < CAMERAS; ++camera) {
        spi_.read(uint16_t(field("CAM_STATUS.LIVE", camera).address), [this, camera](uint16_t, uint32_t cam) {
            uint32_t live = field("CAM_STATUS.LIVE", camera).get(cam);
            uint32_t lost = field("CAM_STATUS.LOST", camera).get(cam);
            report.check(live == 1 && lost == 0, true, "camera %d live and not lost at the end (CAM_STATUS %08x)",
                         camera, cam);
        });
        read("DROPPED_ROWS.COUNT", camera, [this, camera](uint16_t, uint32_t count) { dropped_rows_[camera] = count; });
    }
    spi_.wait_ps(0, [finished] { finished(); });
    return true;
}

void ControlScript::bringup_summary() {
    const CableStep& drop = cable_steps_[0];
    const CableStep& connect = cable_steps_[1];
    double line_ps = line_ps_;
    double frame_ps = double(test_.geometry.v_total) * line_ps;

    // Interrupt log of the cable drop
    std::printf("\n camera  LOST  irq_n fell (us)  served (us)  RELOCKED  irq_n fell (us)  served (us)  DROPPED_ROWS\n");
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const CameraIrq& r = irq_[camera];
        std::printf(" %6d  %4d  %15.3f  %11.3f  %8d  %15.3f  %11.3f  %12ld\n", camera, r.lost, r.lost_fall_ps * 1e-6,
                    r.lost_ps * 1e-6, r.relocked, r.relocked_fall_ps * 1e-6, r.relocked_ps * 1e-6,
                    dropped_rows_[camera]);
    }
    std::printf(" cable drop at %.3f us, reconnection at %.3f us, %d interrupt services\n\n", drop.time_ps * 1e-6,
                connect.time_ps * 1e-6, isr_calls_);

    for (int camera = 0; camera < CAMERAS; ++camera) {
        const CameraIrq& r = irq_[camera];
        if (camera != drop.camera) {
            report.check(r.lost == 0 && r.relocked == 0, true, "camera %d: no LOST or RELOCKED interrupt", camera);
            report.check(dropped_rows_[camera] == 0, true, "camera %d DROPPED_ROWS %ld at the end", camera,
                         dropped_rows_[camera]);
            continue;
        }
        bool lost_in_frame = drop.time_ps >= 0.0 && r.lost_fall_ps > drop.time_ps &&
                             r.lost_fall_ps - drop.time_ps < frame_ps;
        report.check(r.lost == 1 && lost_in_frame, true, "camera %d: %d LOST interrupt, irq_n low %.2f lines after "
                     "the cable dropped, served %.2f lines after it", camera, r.lost,
                     (r.lost_fall_ps - drop.time_ps) / line_ps, (r.lost_ps - drop.time_ps) / line_ps);
        report.check(r.status_at_lost >= 0 && field("CAM_STATUS.LOST", camera).get(uint32_t(r.status_at_lost)) == 1 &&
                     field("CAM_STATUS.LIVE", camera).get(uint32_t(r.status_at_lost)) == 0, true,
                     "camera %d: CAM_STATUS %04x in the LOST service, LOST set and LIVE clear", camera,
                     r.status_at_lost);
        bool relocked = connect.time_ps >= 0.0 && r.relocked_fall_ps > connect.time_ps &&
                        r.relocked_fall_ps - connect.time_ps < 2.0 * frame_ps;
        report.check(r.relocked == 1 && relocked, true, "camera %d: %d RELOCKED interrupt, irq_n low %.1f us (%.3f "
                     "frames) after the reconnection, served %.1f us after it", camera, r.relocked,
                     (r.relocked_fall_ps - connect.time_ps) * 1e-6, (r.relocked_fall_ps - connect.time_ps) / frame_ps,
                     (r.relocked_ps - connect.time_ps) * 1e-6);
        report.check(r.status_at_relock >= 0 &&
                     field("CAM_STATUS.LOST", camera).get(uint32_t(r.status_at_relock)) == 0, true,
                     "camera %d: CAM_STATUS %04x in the RELOCKED service, LOST clear", camera, r.status_at_relock);
        report.progress("camera %d DROPPED_ROWS %ld after the drop, not compared", camera, dropped_rows_[camera]);
    }
    report.check(isr_spurious_ == 0 && isr_calls_ > 0, true, "%d interrupt services, %d without an enabled event",
                 isr_calls_, isr_spurious_);

    // Statistics of every case frame
    int passed = 0;
    for (const auto& entry : stats_outcome_)
        passed += entry.second;
    size_t wanted = stats_expected_.size() + stats_gray_.size();
    report.check(stats_compared_.size() == wanted && passed == int(wanted), true,
                 "statistics of %zu of %zu case frames read at STATS_DONE, %d as expected", stats_compared_.size(),
                 wanted, passed);
}

uint64_t ControlScript::silence_deadline() const {
    if (window_ps_ >= 1e300 || aborted_ || !done_)
        return UINT64_MAX;
    double oldest = 1e300;
    for (const CameraRows& rows : rows_)
        oldest = std::min(oldest, std::max(rows.last_start_ps, window_ps_));
    return uint64_t(oldest + SILENT_FRAMES * double(test_.geometry.v_total) * line_ps_);
}

uint64_t ControlScript::next_time() const {
    uint64_t next = std::min(std::min(event_due_ps_, flash.next_time()), silence_deadline());
    for (const auto& t : target)
        next = std::min(next, t->next_time());
    return next;
}

void ControlScript::fire(uint64_t time_ps) {
    for (auto& t : target)
        if (time_ps >= t->next_time())
            t->fire(time_ps);
    if (time_ps >= flash.next_time())
        flash.fire(time_ps);
    if (time_ps >= event_due_ps_)
        timed_write();

    // End the run when a camera has sent no row for two frames of the case, since its timing changed
    if (time_ps >= silence_deadline()) {
        aborted_ = true;
        double silent = (SILENT_FRAMES * double(test_.geometry.v_total) - 1.0) * line_ps_;
        for (int camera = 0; camera < CAMERAS; ++camera)
            report.check(double(time_ps) - std::max(rows_[camera].last_start_ps, window_ps_) < silent, true,
                         "camera %d sent a row within %d frames of the case geometry (last row at %.3f us)", camera,
                         int(SILENT_FRAMES), rows_[camera].last_start_ps * 1e-6);
        report.progress("control: ending the run, because the output timing no longer follows the case");
        if (finish)
            finish();
    }
}

void ControlScript::observe(uint64_t time_ps, uint8_t irq_n, uint8_t control_reset) {
    if (irq_n != irq_n_) {
        irq_n_ = irq_n;
        if (!irq_n)
            irq_fall_ps_ = time_ps;
    }
    if (isr_on_ && !isr_busy_ && !irq_n_)
        serve_interrupt();
    if (control_reset != control_reset_) {
        control_reset_ = control_reset;
        if (!control_reset)
            control_reset_end_ps_ = time_ps;
    }
}

void ControlScript::output_row(const OutputRow& row) {
    CameraRows& r = rows_[row.camera];
    int index = row.header & 0x7FF;
    bool frame_start = (row.header >> 14) & 1;
    bool gray = (row.status >> 13) & 1;
    if (frame_start) {
        r.frame_starts.push_back(row.start_ps);
        if (row.start_ps >= window_ps_ && r.frame_starts.size() % 8 == 0)
            report.progress("control: camera %d frame start at %.3f us, %zu pixels, %s", row.camera,
                            row.start_ps * 1e-6, row.pixels.size(), gray ? "gray" : "live");
    }

    // Count the gray rows after a failed load, and after a control reset every row read after the write.
    // Rows read before it may be live or carry camera valid, and each read is at least half a line
    // from the write.
    bool counted = event_kind_ == "none" ? load_over_ && row.start_ps > load_end_ps_
                                         : row.start_ps > window_ps_ + READ_TO_OUTPUT_LINES * line_ps_;
    if (load_outcome_ != "complete" && counted) {
        ++r.rows_after_load;
        if (gray && !((row.status >> 14) & 1))
            ++r.gray_after_load;
    }

    // Expect rows of the reset geometry from row 0 after the restart that follows a failed load. One row
    // whose header the link fetched before the restart may come first.
    if (row.start_ps > restart_ps_) {
        const Geometry& g = reset_geometry_;
        double reset_line_ps = line_ps_ * g.h_total / test_.geometry.h_total;
        bool first = r.reset_rows == 0;
        if (first && !frame_start && r.leftover_rows == 0) {
            ++r.leftover_rows;
            report.progress("control: camera %d row %d at %.3f us, fetched before the restart", row.camera, index,
                            row.start_ps * 1e-6);
            return;
        }
        double lines = first ? 0.0 : (row.start_ps - r.last_start_ps) / reset_line_ps;
        bool on_grid = first ? frame_start && index == 0
                             : std::fabs(lines - 1.0) * reset_line_ps <= ROW_GRID_PS && index == r.last_index + 1;
        ++r.reset_rows;
        if (!on_grid || int(row.pixels.size()) != g.h_active) {
            ++r.reset_misses;
            report.check(false, false, "camera %d row %d of the reset geometry: %zu pixels, %.4f lines of %d cycles "
                         "after the previous row", row.camera, index, row.pixels.size(), lines, g.h_total);
        }
        r.last_start_ps = row.start_ps;
        r.last_index = index;
        return;
    }

    // Expect rows of the reset geometry, on its own line grid, from the frame after the first apply
    // that follows a failed load
    const Geometry& reset = reset_geometry_;
    if (load_outcome_ != "complete" && load_over_ && reset.h_active != test_.geometry.h_active &&
        int(row.pixels.size()) == reset.h_active) {
        double reset_line_ps = line_ps_ * reset.h_total / test_.geometry.h_total;
        if (r.applied_rows == 0) {
            r.case_last_ps = r.last_start_ps;
            r.case_last_index = r.last_index;
            r.applied_first_ps = row.start_ps;
            r.applied_first_ok = frame_start && index == 0;
        } else if (std::fabs((row.start_ps - r.last_start_ps) / reset_line_ps - 1.0) * reset_line_ps > ROW_GRID_PS ||
                   index != r.last_index + 1) {
            ++r.applied_misses;
            report.check(false, false, "camera %d row %d of the reset geometry %.4f lines after the previous row",
                         row.camera, index, (row.start_ps - r.last_start_ps) / reset_line_ps);
        }
        ++r.applied_rows;
        r.last_start_ps = row.start_ps;
        r.last_index = index;
        return;
    }

    // Keep every row of the case on the line grid of its geometry
    bool timed = case_running_ && r.last_start_ps >= 0.0;
    if (timed && event_kind_ != "none") {
        double lines = (row.start_ps - r.last_start_ps) / line_ps_;
        double expected = frame_start ? double(test_.geometry.v_total - test_.geometry.v_active + 1) : 1.0;
        double error_ps = std::fabs(lines - expected) * line_ps_;
        if (error_ps > ROW_GRID_PS || (!frame_start && index != r.last_index + 1)) {
            ++r.timing_errors;
            report.check(false, false, "camera %d row %d starts %.4f lines after the previous row, expected %.0f",
                         row.camera, index, lines, expected);
            if (r.timing_errors > MAX_TIMING_ERRORS && done_ && !aborted_) {
                aborted_ = true;
                report.progress("control: ending the run, because the output timing no longer follows the case");
                if (finish)
                    finish();
            }
        }
    }
    r.last_start_ps = row.start_ps;
    r.last_index = index;
}

bool ControlScript::gray_allowed(int camera, int frame, int row, double start_ps, bool gray, bool camera_valid) {
    if (start_ps < window_ps_)
        return false;

    // The model gives the event frame's rows, gray ones with the camera-valid bit of their read
    CameraRows& r = rows_[camera];
    if (gray) {
        if (r.live_again) {
            ++r.late_gray;
            report.check(false, false, "camera %d frame %d row %d gray after the camera was live again", camera,
                         frame, row);
        }
        ++r.gray_rows;
        r.gray_seen = true;

        // A row read during the load was read while the camera was held gray, so its camera valid is clear
        if (frame != event_frame_ && camera_valid) {
            ++r.valid_gray;
            report.check(false, false, "camera %d frame %d row %d gray with camera valid set during the load",
                         camera, frame, row);
        }
        return frame != event_frame_;
    }
    if (!r.gray_seen || r.live_again)
        return false;

    // The first row that is not gray after the reload
    r.live_again = true;
    r.live_frame = frame;
    r.live_row = row;
    r.live_start_ps = start_ps;
    report.progress("control: camera %d live again from case frame %d row %d after %d gray rows", camera, frame, row,
                    r.gray_rows);
    return false;
}

bool ControlScript::close(Next finished) {
    if (script_ == "bringup")
        return bringup_close(finished);
    if (!affects_video())
        return false;

    // Print the events that a reload or control reset leaves open, and expect each camera live or not
    bool complete = load_outcome_ == "complete";
    read("IRQ_STATUS.LOST", -1, [](uint16_t status, uint32_t lost) {
        report.progress("IRQ_STATUS.LOST %x after the case, not compared (status word %04x)", lost, status);
    });
    for (int camera = 0; camera < CAMERAS; ++camera) {
        bool last = camera == CAMERAS - 1;
        read("CAM_STATUS.LIVE", camera, [camera, complete, last, finished](uint16_t, uint32_t live) {
            report.check(live == uint32_t(complete), true, "camera %d CAM_STATUS.LIVE %u at the end, expected %d",
                         camera, live, int(complete));
            if (last)
                finished();
        });
    }
    return true;
}

void ControlScript::summarize() {
    for (auto& t : target)
        t->summarize();
    if (has_flash)
        flash.summarize();
    if (!steps_.empty() || !done_)
        report.check(false, true, "control: script %s did not finish", script_.c_str());
    if (script_ == "bringup")
        bringup_summary();
    if (script_ == "tx_underrun")
        underrun_summary();
    if (!affects_video())
        return;

    // Rows around the reload or control reset
    bool complete = load_outcome_ == "complete";
    if (window_ps_ < 1e300 && load_over_)
        report.check(true, true, "control: %s written at %.3f us, load ended at %.3f us", event_kind_.c_str(),
                     window_ps_ * 1e-6, load_end_ps_ * 1e-6);
    else
        report.check(false, true, "control: %s %s, and the load was not seen to end", event_kind_.c_str(),
                     window_ps_ < 1e300 ? "written" : "never written");
    for (int camera = 0; camera < CAMERAS; ++camera) {
        const CameraRows& r = rows_[camera];
        report.check(r.gray_rows > 0 && r.valid_gray == 0, true, "camera %d sent %d gray rows after the write, %d "
                     "of them with camera valid set after the event frame", camera, r.gray_rows, r.valid_gray);
        report.check(r.timing_errors == 0, true, "camera %d output rows kept the line and frame timing (%d misses)",
                     camera, r.timing_errors);
        if (!complete) {
            report.check(!r.live_again, true, "camera %d stayed gray after the failed load", camera);
            continue;
        }
        if (!r.live_again) {
            report.check(false, true, "camera %d not live again after the load", camera);
            continue;
        }
        report.check(r.live_row == 0 && r.late_gray == 0, true,
                     "camera %d live again from row %d of case frame %d, %d gray rows after that", camera, r.live_row,
                     r.live_frame, r.late_gray);

        // The first live frame must be the first one whose apply came after the load
        double previous = -1.0;
        for (double start : r.frame_starts)
            if (start < r.live_start_ps)
                previous = start;
        bool after = r.live_start_ps > load_end_ps_ + LIVE_EARLIEST_LINES * line_ps_;
        bool first = previous < load_end_ps_ + LIVE_PREVIOUS_LINES * line_ps_;
        report.check(after && first, true,
                     "camera %d first live row 0 at %.3f us, %.2f lines after the load ended, the frame before it "
                     "at %.2f lines", camera, r.live_start_ps * 1e-6, (r.live_start_ps - load_end_ps_) / line_ps_,
                     (previous - load_end_ps_) / line_ps_);
    }
}

namespace {

// Bus of one target and a procedural fast-mode master, for the model checks
struct TestBus {
    I2cTarget& target;
    uint64_t now = 1000000;
    uint8_t scl_low = 0;
    uint8_t sda_low = 0;
    uint64_t low_ps = 1300000;
    uint64_t high_ps = 1200000;
    uint64_t hold_ps = 400000;
    uint64_t condition_ps = 1200000;
    uint64_t free_ps = 2600000;

    uint8_t scl() const { return !(scl_low || target.scl_low()); }
    uint8_t sda() const { return !(sda_low || target.sda_low()); }
    void settle() { target.observe(now, scl(), sda()); }
    void wait(uint64_t delay) {
        uint64_t end = now + delay;
        while (target.next_time() <= end) {
            now = target.next_time();
            target.fire(now);
            settle();
        }
        now = end;
        settle();
    }
    void wait_scl_high() {
        while (!scl() && target.next_time() != UINT64_MAX) {
            now = target.next_time();
            target.fire(now);
            settle();
        }
    }
    void drive(uint8_t clock_low, uint8_t data_low) {
        scl_low = clock_low;
        sda_low = data_low;
        settle();
    }

    // One clock with SDA set after the hold time, returning SDA at the rising edge
    int clock(int bit) {
        wait(hold_ps);
        drive(1, !bit);
        wait(low_ps - hold_ps);
        drive(0, sda_low);
        wait_scl_high();
        int sampled = sda();
        wait(high_ps);
        drive(1, sda_low);
        return sampled;
    }
    void start() {
        drive(0, 0);
        wait(high_ps);
        drive(0, 1);
        wait(condition_ps);
        drive(1, 1);
    }
    void repeated_start() {
        wait(hold_ps);
        drive(1, 0);
        wait(low_ps - hold_ps);
        drive(0, 0);
        wait(condition_ps);
        drive(0, 1);
        wait(condition_ps);
        drive(1, 1);
    }
    void stop() {
        wait(hold_ps);
        drive(1, 1);
        wait(low_ps - hold_ps);
        drive(0, 1);
        wait(condition_ps);
        drive(0, 0);
        wait(free_ps);
    }
    bool write_byte(uint8_t value) {
        for (int bit = 7; bit >= 0; --bit)
            clock((value >> bit) & 1);
        return clock(1) == 0;
    }
    uint8_t read_byte(bool ack) {
        int value = 0;
        for (int bit = 0; bit < 8; ++bit)
            value = (value << 1) | clock(1);
        clock(!ack);
        return uint8_t(value);
    }
    void recover() {
        drive(1, 0);
        for (int pulse = 0; pulse < 9; ++pulse)
            clock(1);
        wait(hold_ps);
        drive(1, 1);
        wait(low_ps - hold_ps);
        drive(0, 1);
        wait(high_ps);
        drive(0, 0);
        wait(2 * low_ps);
    }
};

// Clock a quad output fast read into the flash model at the given half period
std::vector<uint8_t> flash_read(QspiFlash& flash, uint64_t& now, uint64_t half_ps, int command, uint32_t address,
                                int bytes) {
    std::vector<uint8_t> data;
    uint8_t clock = 0, cs_n = 1, io0 = 0;
    auto settle = [&] {
        while (flash.next_time() <= now)
            flash.fire(flash.next_time());
        uint8_t levels = uint8_t((flash.drive() & flash.level()) | (~flash.drive() & (0xC | io0)));
        flash.observe(now, cs_n, clock, 0, levels, flash.drive() ? 0 : 0xD, uint8_t(0xC | io0));
    };
    auto step = [&](uint64_t delay) {
        uint64_t end = now + delay;
        while (flash.next_time() <= end) {
            uint64_t at = flash.next_time();
            flash.fire(at);
            now = at;
            settle();
        }
        now = end;
        settle();
    };
    step(100000);
    cs_n = 0;
    settle();

    // Send the command and address on IO0, then the dummy clocks with IO0 low
    uint64_t bits = uint64_t((uint32_t(command) << 24) | address) << QspiFlash::DUMMY_CLOCKS;
    for (int bit = 31 + QspiFlash::DUMMY_CLOCKS; bit >= 0; --bit) {
        io0 = uint8_t((bits >> bit) & 1);
        settle();
        step(half_ps);
        clock = 1;
        settle();
        step(half_ps);
        clock = 0;
        settle();
    }
    for (int nibble = 0; nibble < 2 * bytes; ++nibble) {
        step(half_ps);
        uint8_t level = flash.level();
        clock = 1;
        settle();
        if (nibble % 2 == 0)
            data.push_back(uint8_t(level << 4));
        else
            data.back() |= level;
        step(half_ps);
        clock = 0;
        settle();
    }
    step(half_ps);
    cs_n = 1;
    settle();
    return data;
}

}  // namespace

int control_model_checks() {
    int failed = report.failed;

    // A clean write and read must pass every check and reach the register file
    I2cTarget clean(0, 0x10);
    TestBus bus{clean};
    bus.recover();
    bus.start();
    bool acked = bus.write_byte(0x20) && bus.write_byte(0x12) && bus.write_byte(0x34) && bus.write_byte(0x5A) &&
                 bus.write_byte(0xC3);
    bus.stop();
    bus.start();
    acked = acked && bus.write_byte(0x20) && bus.write_byte(0x12) && bus.write_byte(0x34);
    bus.repeated_start();
    acked = acked && bus.write_byte(0x21);
    uint8_t first = bus.read_byte(true);
    uint8_t second = bus.read_byte(false);
    bus.stop();
    report.check(acked && first == 0x5A && second == 0xC3 && clean.violations == 0 && clean.transfers.size() == 2 &&
                 clean.transfers[0].sequence == "S 20+ 12+ 34+ 5a+ c3+ P" &&
                 clean.transfers[1].sequence == "S 20+ 12+ 34+ Sr 21+ 5a+ c3- P" &&
                 clean.recovered_before_first_start, true,
                 "I2C target: clean write and read pass (%s | %s)",
                 clean.transfers.empty() ? "" : clean.transfers[0].sequence.c_str(),
                 clean.transfers.size() < 2 ? "" : clean.transfers[1].sequence.c_str());

    // A wrong address is not acknowledged and a stretch is honoured
    I2cTarget other(1, 0x21);
    TestBus stretched{other};
    stretched.start();
    bool nacked = !stretched.write_byte(0x20);
    stretched.stop();
    other.stretch_ps = 50 * US;
    stretched.start();
    uint64_t begin = stretched.now;
    bool written = stretched.write_byte(0x42) && stretched.write_byte(0x00) && stretched.write_byte(0x07) &&
                   stretched.write_byte(0x99);
    stretched.stop();
    report.check(nacked && written && other.registers[7] == 0x99 && stretched.now - begin > 50 * US &&
                 other.violations == 0, true, "I2C target: NACK on another address, a 50 us stretch is waited out");

    // Each timing fault must count as a violation
    struct Fault {
        const char* text;
        uint64_t low, high, hold, condition, free;
    };
    const Fault faults[] = {{"SCL low 1.0 us", 1000000, 1200000, 400000, 1200000, 2600000},
                            {"SCL high 0.5 us", 1300000, 500000, 400000, 1200000, 2600000},
                            {"data hold 100 ns", 1300000, 1200000, 100000, 1200000, 2600000},
                            {"data setup 50 ns", 1300000, 1200000, 1250000, 1200000, 2600000},
                            {"START hold and STOP setup 0.5 us", 1300000, 1200000, 400000, 500000, 2600000},
                            {"bus free 1.2 us", 1300000, 1200000, 400000, 1200000, 0}};
    for (const Fault& fault : faults) {
        I2cTarget bad(2, 0x10);
        bad.quiet = true;
        TestBus faulty{bad};
        faulty.low_ps = fault.low;
        faulty.high_ps = fault.high;
        faulty.hold_ps = fault.hold;
        faulty.condition_ps = fault.condition;
        faulty.free_ps = fault.free;
        faulty.start();
        faulty.write_byte(0x20);
        faulty.stop();
        faulty.start();
        faulty.write_byte(0x20);
        faulty.stop();
        int violations = bad.violations;
        report.check(violations > 0, true, "I2C target: a master with %s is caught (%d violations)", fault.text,
                     violations);
    }

    // The flash answers the quad read with the image and flags a fast clock and a wrong command
    const std::vector<uint32_t> image = {0x5043414Cu, 0x00010001u, 0x00000000u, 0x12345678u};
    QspiFlash flash;
    flash.set_image(image);
    uint64_t now = 0;
    std::vector<uint8_t> data = flash_read(flash, now, 20000, 0x6B, QspiFlash::IMAGE_OFFSET, 16);
    report.check(flash.violations == 0 && data.size() == 16 && data[0] == 0x50 && data[3] == 0x4C &&
                 data[12] == 0x12 && data[15] == 0x78, true, "flash: a 25 MHz quad read from 0x400000 returns the "
                 "image (%02x%02x%02x%02x), no violation", data[0], data[1], data[2], data[3]);
    QspiFlash fast;
    fast.quiet = true;
    fast.set_image(image);
    now = 0;
    flash_read(fast, now, 15000, 0x6B, QspiFlash::IMAGE_OFFSET, 2);
    QspiFlash wrong;
    wrong.quiet = true;
    wrong.set_image(image);
    now = 0;
    flash_read(wrong, now, 20000, 0x0B, 0x000100, 2);
    report.check(fast.violations > 0 && wrong.violations >= 2, true, "flash: a 33 MHz clock (%d violations) and the "
                 "command 0x0b at 0x000100 (%d violations) are caught", fast.violations, wrong.violations);
    return report.failed - failed;
}
